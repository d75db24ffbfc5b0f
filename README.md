# Imandra-PIF

Imandra-PIF is the pilot and training insertion framer of a 600G coherent
transmitter DSP. It takes two lanes of mapped symbols from the mapper on its
north edge against credits, inserts training sequences and pilots into a
4,096-symbol superframe, fills every payload slot it cannot serve with PRBS
(1 + x^14 + x^15), and sends 16 symbols per polarization per lane in every
cycle to the pulse shaper on its south edge. A 512-bit bus from the receive
DSP crosses the block from west to east in exactly two flop stages. An APB4
slave on its own clock holds the configuration, the status and the two
sequence tables. The block is built flat in ASAP7 at 1,125 MHz (888.9 ps) at
the SS corner, with ten SRAM macros, and handed to the chip as a 132.30 um
square hard block (see the Imandra-PIF Integration Notes in `doc/`).

![M7 supply pins and clock trunk (run R9)](runs/r9_supply.png)

Run R9's final layout: the VDD and VSS straps on M7 (red), which are the
block's supply pins, the routed trunk of both clocks (cyan) and the outlines
of the ten SRAM macros. Drawn by `flow/scripts/image.tcl` with
`IMAGE_MODE=supply` (`make supply-image`).

## Targets and results

Release 1.1 is commit b9584cf. Its figures come from run R9, one
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, with an empty build folder and an empty HOME: synthesis to GDS,
both clock latency ECO passes, the hold ECO, views, `signoff run --release`
and every own check, in 104.4 minutes. It gives
**SIGNOFF PASS pif: 30 passed** (both modes, SS, TT and FF, extracted
parasitics, with the release bars), and every own check passes, so the block
is signed off. Sign-off there also found the committed hand-off views in
`release/` equal to the ones just built, and the main figures within 2% of
`runs/signoff.csv`. The record is `runs/r9_release.rst`. The block is flat,
so the sign-off timing is the flat timing of the whole design.

Release 1.1 changes three things from release 1.0 (commit 0baf0ad, run R5):

- The supply pins are 12 vertical M7 straps per net, joined to the M6 and M5
  straps below, and the abstract leaves them clear. In release 1.0 the pins
  were the M6 straps under an M7 obstruction over the whole die, which a chip
  grid on M8 and above could not reach.
- The hold ECO takes out hold buffers that the tree stage left on paths short
  of setup room. In release 1.0 up to six BUFx2 followed each `rx_data` input,
  and the five worst setup paths (+4.8 to +9.2 ps) were such inputs that
  kept 70 to 95 ps of hold at FF. It also mends hold within 12 ps at FF, to keep release 1.0's margin.
- The hand-off views are committed in `release/`, and the 300G power is
  measured.

How these were reached is in `runs/r6_m7_grid.rst`. Release 1.0 can still be
rebuilt from its own commit: `git checkout 0baf0ad` and
`make signoff THREADS=8` with an empty build folder.

### Release 1.2 in progress

Release 1.2 takes back the area and power that release 1.1 spent on hold
buffers and on the scan order. Its flow is on main but not yet signed off.
Its last run, R11, failed sign-off on two faults of the change, and the
project's clock check at one wide branch; the flow has been changed for all
three since, and no release run has been made. Until then release 1.1
(commit b9584cf) is the release, and `release/` holds its views. The changes,
with their reasons in `runs/r10_hold_recovery.rst` and in the Specification,
sections Clocks, Scan, Power grid and Hold repair:

- Hold repair in delay steps with the kit's hold cells (HB4xp67, HB2xp67,
  HB1xp67), which give up to four times the delay of a BUFx2 for their area.
  The platform bars every `*xp*` cell to ease pin access and congestion. Here
  they are allowed in the hold repair only, and detailed routing of R10 and
  R11 ended with no violation.
- A repair margin of 15 ps at FF, derived in the Specification, and a trim of
  every hold buffer past its need at global route and in the hold ECO.
- Scan stitched by clock region: 3 crossings instead of 374, and no hold
  buffer on a scan hop between regions (599 in R9).
- The training table's staging flops set beside the table, a cluster span
  limit at any size, and M5 straps at 1.9 um, two of each net over every
  regfile and the pilot table (design review C5 and G2).

R11 against R9. R11 is a working-folder run, not a release run; its sign-off
figures come from `signoff run --release` on its final database, and the
power figures from the own checks and `make hold-classes` on it.

| figure | R9 (release 1.1) | R11 |
|---|---|---|
| hold buffers, count and area | 8,626 BUFx2, 628.8 um2 | 3,906 (973 HB4xp67, 1,093 HB2xp67, 1,681 HB1xp67, 159 BUFx2), 288.6 um2 |
| hold buffers' standard-cell power at full load (SS) | 2.50 mW | 0.85 mW |
| standard-cell area, placed cells | 5,495.9 um2, 44,137 | 5,146.4 um2, 39,288 |
| standard-cell power at full load (SS), workload (TT), 300G, idle | 31.08, 13.31, 20.01, 4.72 mW (idle 15.2%) | 29.21, 11.47, 18.59, 4.82 mW (idle 16.5%) |
| setup at SS, hold at FF, `func` | +42.2 ps, +11.2 ps | +40.2 ps, +8.5 ps |
| hold at FF, `shift` | +11.2 ps | -8.9 ps |
| static IR drop, VDD | 0.86% | 0.77% |
| insertion delay at SS | 282.7 to 348.6 ps | 351.0 ps at one lane 1 branch |

RTL freeze is declared at commit aeb1ba6, with the outline fixed at a core of
127.98 um square (474 rows) inside a 132.30 um die, 17,503 um2. Later RTL
changes need a reason from a report, a review or a failing test. One has
followed: commit 793fbaf takes the core reset out of the training staging
register's clock gates, on the failing run `+test=core_reset`.

Figures come from `signoff run --release` on R9's final database (its
report), or from the project's own scripts named in the row, run by
`make signoff` on the same database. SRAM timing and power rest on
typical-only views and the macros' stated figures, so those paths and that
power are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack at SS, both modes | >= 0 | +42.2 ps (`func`), +4,793.0 ps (`shift`) | R9, b9584cf |
| hold slack at FF, both modes | >= 0 | +11.2 ps | R9, b9584cf |
| placed WNS before the first route | >= -44 ps | 0 (worst path +111.1 ps) | P2, 78da2d0 |
| insertion delay, every flop and macro clock pin (SS) | 280 to 350 ps | 282.7 to 348.6 ps in `func` and `shift`; `pclk` 290.1 to 335.5 ps (`scripts/clock_regions.tcl`) | R9, b9584cf |
| skew across regions and macros | 80 ps | 17.6 ps at SS, 33.2 ps at FF (`scripts/clock_regions.tcl`); 47.7 ps in sign-off | R9, b9584cf |
| regional gate clock pins | within 130 ps | 82.3 ps at SS | R9, b9584cf |
| flops outside the pass-through behind a clock gate | >= 85% | 94.9% (`scripts/gated_share.py`) | R9, b9584cf |
| SLVT share of cells | <= 25% | 0.0%, 1 of 44,137 cells (`scripts/slvt_share.py`) | R9, b9584cf |
| utilization at floorplan | 48% | 47.96% | R1, 6f673d3 (outline unchanged since) |
| static IR drop | 3% per rail | 0.86% (6.04 mV) on VDD, 0.81% on VSS, fed along the block's M7 pins; under chip M8 straps see the Integration Notes, Power | R9, b9584cf |
| power on the workload | | 45.31 mW, 32.0 mW of it the macros | R9, b9584cf |
| idle standard-cell power | <= 18% of full load | 15.2%, 4.72 of 31.08 mW at SS; 300G setting 20.01 mW (`scripts/power_activity.py`, `scripts/idle_power.py`) | R9, b9584cf |
| no control output unknown after reset (four-state) | none | none in 300 cycles (`scripts/xcheck.py`, final netlist) | R9, b9584cf |
| pass-through structure | two flops per bit | 513 of 513 bits (`scripts/passthrough_structure.py`) | R9, b9584cf |
| scan shift through every chain | all chains | 8 chains of 630 to 631 flops (`scripts/scan_shift_sim.py`) | R9, b9584cf |
| hand-off views agree | | LEF, netlist, 2 Liberty models and 2 constraint sets agree, supply pins on M7 clear of obstructions; the check fails on 6 bad copies (`scripts/check_views.py`); the committed views in `release/` equal the rebuilt ones (sign-off) | R9, b9584cf |
| DRC, LVS | clean | clean; DRC on 40 of 196 windows, 15,481 markers in 13 rules that stock blocks break | R9, b9584cf |
| router violations, overflow | 0 | 0, 0 | R9, b9584cf |
| coverage on the RTL | 90% of lines and branches | 99.3%, 98.0% | R9, b9584cf |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | R9, b9584cf |
| payload per superframe (T = 64, P = 32) | 3,906 | 3,906 (`+test=workload`) | R9, b9584cf |
| pass-through | 2 cycles | 2 (`+test=workload`) | R9, b9584cf |
| mapper latency | <= 10 cycles | 10 (`+test=workload`) | R9, b9584cf |
| placed instances | about 48,000 planned | 48,147 with taps (44,137 cells) | R9, b9584cf |

The SDC sets no `set_max_transition -clock_path`, so the project has no own
check of clock pin slew; sign-off's electrical check covers the slew limits.

How the insertion window was closed is in `runs/r4_clock_closure.rst`: the
tree stage splits spread branches into clusters and feeds each lane's outer
branches through one crossing buffer, and a clock latency ECO after detailed
routing re-centres, on the extracted wires, every branch with less than 3 ps
of room. The hold ECO stage takes out hold buffers past their need, and
repairs slew and setup on the routed database before it mends hold (`runs/r2_eco_hold.rst`, `runs/r4_clock_closure.rst`,
`runs/r6_m7_grid.rst`).

## Open items

- One mutant survives (29 of 30 caught): `u_control.state[0]` stuck at 0 in
  the accept term makes the core copy the held APB request a second time,
  in the cycle after it accepts it. The APB side changes that request only
  at a `pclk` edge at least 10 ns after raising it, and the core accepts
  within four `core_clk` cycles, so at the specified clocks both copies are
  equal and no bench run can tell them apart. `+test=core_reset` now also
  holds a write across the end of a core reset (released with, before and
  after the APB reset) and checks the outcome that the interface gives; it
  passes on the design and on the mutant alike.
- Release 1.2 is not signed off. Run R11 failed sign-off on the output port
  buffers at seven chain ends, which the global route stage never put in
  (its lookup of the port matched nothing), and on hold in `shift` at four
  paths from the APB slave's held write data (-8.9 ps at FF). The project's
  clock check failed at lane 1's inner middle branch (351.0 ps at SS,
  68.7 ps wide after routing). The flow now makes an output's port buffer in
  the database directly, repairs hold in the shift constraints, trims in both
  modes, and splits branches over 125 sinks. These fixes have not been run
  through the global route stage: five trials of that stage on R11's tree
  database ended without a message, at different steps (one with the tree of
  125 sinks and R11's scripts finished).
- In R11 no cell cluster ends 10 ps inside the insertion window at SS: the
  staging words end 5.8 to 8.3 ps inside, and 70 of 80 branches less than
  10 ps. With the 5% derates a compact branch at about 315 ps is about 48 ps
  wide, so a centred branch keeps at most 11 ps at either end. Three changes
  were made toward it: the staging flops beside the table, the span limit at
  any size, and 125 sinks a branch.
- The hold repair still ends above its margin: in R11 the input ports keep
  30.7 ps (`rx_data`) and 25.0 ps (`map_data`) of hold at FF at the median,
  against the 15 ps margin (R9: 36.5 and 25.7). Hold at FF in `func` is
  +8.5 ps, under the 10 ps that the block keeps for the chip.
- The clock latency ECO centres branches without looking at data slack; it
  changes only branches with less than 3 ps of room, and the hold ECO stage
  repairs setup and slew after it (design review C3).
- Static IR drop is computed by sign-off with ideal supplies along the whole
  length of the block's 12 M7 pins per rail; a chip grid feeds them only where
  its M8 straps cross, which the Integration Notes give by pitch. The chip's
  bumps are not known here, and no chip-level grid has been built on the
  abstract. In release 1.1 lane 0's regfiles have one M5 strap of each net
  and the worst drop; the flow now gives them two (R11: 0.77% on VDD).
- sign-off's DRC runs on 40 of the die's 196 windows (its default draw).
- Read by OpenSTA in `shift`, the flops behind clock gates are untimed,
  since OpenSTA passes no rising edge through a gate whose SE is held at 1;
  `signoff run` times them. Skew between the two clock pins in `shift` is
  not analysed.
- Runs repeat at a fixed thread count; the clock ECO's result at another
  thread count was not compared.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pif_pkg.sv` holds `WINDOW_SYMBOLS` and `INIT_CREDITS_DEFAULT` |
| `macros/` | the project's behavioural models of the three SRAM macros, written from their LEF pins |
| `tb/` | the self-checking testbench (`pif_tb`, eleven runs) and its open items |
| `model/` | the Python reference model of the symbol stream and its tests |
| `doc/` | the specification, the interface (ports and registers), the integration notes and the design review |
| `flow/` | ORFS synthesis settings, the constraints (`pif.sdc`, modes `func` and `shift`) and the own layout stages |
| `scripts/` | own checks: floorplan, scan shift, clock regions, four-state reset check, pass-through structure, gated share, SLVT share, idle power; the clock table of the integration notes |
| `tests/` | tests of the own checks, with their testbenches and cell models in `tests/cases/` |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `release/` | the hand-off views of the current release, which sign-off compares with the rebuilt ones |
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

## Tools

The project needs the installed ASAP7 kit in OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS counts as signed
off.

Beyond the flow's tools, `make test` and `make signoff` need GNU make,
Python 3 and pytest, which the model tests, the pass-through test and the view
check run under. On a machine that lacks them, install them first, as
`.ci/run` does:

    apt-get install -y make python3 python3-pip
    python3 -m pip install pytest

## Build and test

`build/` holds every result and is not committed; it can be a link to a cache
folder.

    make test           # the test command that CI runs (.ci/run)
    make synth          # ORFS synthesis at the slow corner
    make place          # floorplan, taps, grid, scan, placement, stitching, repair
    make cts            # clock trees, repair, and the clock check per region
    make route final gds views
    make check-floorplan
    make signoff        # every stage to GDS and views, signoff run, then the own checks
    make signoff SIGNOFF_FLAGS=--record   # also writes the run's figures to runs/signoff.csv

`make signoff` runs every own check even when one fails, and fails if any
check fails. It also runs `tests/shares/probe_shares.py`, which writes two
copies of the final database made bad on purpose (30% of the cells swapped to
SLVT; 15% of the gated flops moved onto the clock port's net) and needs the
SLVT and gated-share checks to fail on them.

The views (`build/flow/views`) are the abstract LEF, the final netlist,
stand-alone constraints for each mode (`pif_func.sdc`, `pif_shift.sdc`), a
model SDC without a driving cell on the clock ports, and a Liberty model and
SPEF for SS and for FF, each corner written in a session of its own.
`scripts/check_views.py` (`make own-views`, part of `make signoff`) holds
them to each other: the same ports in the LEF, the netlist and both Liberty
files, a timing arc for every data port, and each SDC read on the netlist and
SPEF without a message, and supply pins on the abstract's top layer with no
obstruction over them. Its tests in `tests/views` need it to fail on copies
with a port dropped from the LEF, a port's arcs dropped from the Liberty, an
SDC naming a missing object, a missing SPEF, release 1.0's abstract (M6
pins under an M7 obstruction, `tests/cases/views/pif_r5.lef`), and an M7
obstruction widened over a supply pin. Read by OpenSTA in `shift`,
the flops behind clock gates are left untimed, since OpenSTA passes no rising
edge through a gate whose SE is held at 1; `signoff run` times them.

`make test` runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset check on the RTL, the flow through global placement with
its constraint, supply and floorplan checks, and `signoff run --early` on the
placed database. Runs are repeatable at a fixed thread count (`THREADS`).
