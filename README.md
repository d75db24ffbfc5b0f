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

![M7 supply pins and clock trunk (release 1.3, run R20)](runs/r20_supply.png)

The final layout of release 1.3 (run R20): the VDD and VSS straps on M7
(red), which are the block's supply pins, the routed trunk of both clocks
(cyan) and the outlines of the ten SRAM macros. Drawn by
`flow/scripts/image.tcl` with `IMAGE_MODE=supply` (`make supply-image`).

## Targets and results

Release 1.3 is commit 447637c, and the commits after it change only
documents and run records. Its figures come from run R20, one
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, with an empty build folder, an empty HOME and the locked
limits and bench beside it: synthesis to GDS, both clock latency ECO passes,
the hold ECO, views, `signoff run --release` and every own check, in
157 minutes. It gives **SIGNOFF PASS pif: 30 passed** (both modes, SS, TT
and FF, extracted parasitics, with the release bars), and every own check
passes, so the block is signed off. Sign-off also found the hand-off views
in `release/` equal to the ones just built, and every recorded figure equal
to `runs/signoff.csv`. The record is `runs/r20_release.rst`. The block is
flat, so the sign-off timing is the flat timing of the whole design.

Release 1.3 changes three things from release 1.2, the previous release
(commit 7271aeb, run R15, record `runs/r14_release.rst`):

- A read in flight when `core_rst_n` falls ends with its value or with an
  error (Interface, section Core reset). The core's response register has no
  reset, and only an answer to an accepted request loads it. In release 1.2
  such a read could end OKAY with PRDATA 0.
- `make signoff` fails when the clock region check fails, and a probe needs
  that check to fail on a copy of the final database with a weak clock root.
- The clock latency ECO gives a far sink of a branch too wide to centre a
  buffer of its own, and tries a branch that is still off with every chain
  change and root size together (Specification, section Clocks). The
  layout was made again from synthesis.

Release 1.2 and release 1.1 (commit b9584cf, run R9) and release 1.0
(commit 0baf0ad, run R5) can still be rebuilt from their own commits with
`make signoff THREADS=8` in an empty build folder; their views are in
`release/` at those commits.

RTL freeze is declared at commit aeb1ba6, with the outline fixed at a core of
127.98 um square (474 rows) inside a 132.30 um die, 17,503 um2. Later RTL
changes need a reason from a report, a review or a failing test. Two have
followed, both on failing `+test=core_reset` runs: commit 793fbaf takes the
core reset out of the training staging register's clock gates, and commit
64efbd3 takes the reset out of the core's response register.

Figures come from `signoff run --release` in run R20 (its report), or from
the project's own scripts named in the row, run by `make signoff` on the
same database. SRAM timing and power rest on typical-only views and the
macros' stated figures, so those paths and that power are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack at SS, both modes | >= 0 | +37.2 ps (`func`), +4,633.1 ps (`shift`) | R20, 447637c |
| hold slack at FF, both modes | >= 0 | +6.8 ps | R20, 447637c |
| placed WNS before the first route | >= -44 ps | 0; on global-route parasitics -17.2 ps before the route stage's repair and +17.7 ps after | R20, 447637c |
| insertion delay, every flop and macro clock pin (SS) | 280 to 350 ps | 283.5 to 349.4 ps in `func` and `shift`; `pclk` 290.8 to 342.2 ps (`scripts/clock_regions.tcl`) | R20, 447637c |
| skew across regions and macros | 80 ps | 18.8 ps at SS, 33.4 ps at FF (`scripts/clock_regions.tcl`); 46.6 ps in sign-off | R20, 447637c |
| regional gate clock pins | within 130 ps | 79.1 ps at SS | R20, 447637c |
| flops outside the pass-through behind a clock gate | >= 85% | 94.9% (`scripts/gated_share.py`) | R20, 447637c |
| SLVT share of cells | <= 25% | 0.1%, 21 of 39,281 cells (`scripts/slvt_share.py`) | R20, 447637c |
| utilization at floorplan | 48% | 47.96% | R1, 6f673d3 (outline unchanged since) |
| static IR drop | 3% per rail | 0.85% (5.96 mV) on VDD, 0.64% (4.47 mV) on VSS, fed along the block's M7 pins; under chip M8 straps see the Integration Notes, Power | R20, 447637c |
| power on the workload | | 43.36 mW, 32.0 mW of it the macros | R20, 447637c |
| idle standard-cell power | <= 18% of full load | 15.6%, 4.45 of 28.58 mW at SS; 300G setting 18.24 mW (`scripts/power_activity.py`, `scripts/idle_power.py`) | R20, 447637c |
| no control output unknown after reset (four-state) | none | none in 300 cycles (`scripts/xcheck.py`, final netlist) | R20, 447637c |
| pass-through structure | two flops per bit | 513 of 513 bits (`scripts/passthrough_structure.py`) | R20, 447637c |
| scan shift through every chain | all chains | 8 chains of 630 to 631 flops (`scripts/scan_shift_sim.py`) | R20, 447637c |
| hand-off views agree | | LEF, netlist, 2 Liberty models and 2 constraint sets agree, supply pins on M7 clear of obstructions; the check fails on 6 bad copies (`scripts/check_views.py`); the views in `release/` equal the ones R20 built | R20, 447637c |
| DRC, LVS | clean | clean; DRC on 40 of 196 windows, 14,115 markers in 13 rules that stock blocks break | R20, 447637c |
| router violations, overflow | 0 | 0, 0 | R20, 447637c |
| gate-level simulation, every run from three random starts and all ones | all pass | 22 of 22 (11 runs on the synthesized and the final netlist) | R20, 447637c |
| coverage on the RTL | 90% of lines and branches | 99.3% of lines (442 of 445), 97.9% of branches (191 of 195) | R20, 447637c |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | R20, 447637c |
| payload per superframe (T = 64, P = 32) | 3,906 | 3,906 (`+test=workload`) | R20, 447637c |
| pass-through | 2 cycles | 2 (`+test=workload`) | R20, 447637c |
| mapper latency | <= 10 cycles | 10 (`+test=workload`) | R20, 447637c |
| placed instances | about 48,000 planned | 43,291 with taps (39,281 cells); the plan was an estimate, and the count is neither padded nor cut | R20, 447637c |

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
- No cell cluster ends 10 ps inside the insertion window at SS, and the
  least room got smaller with the new layout: 0.6 ps in release 1.3 (R20),
  against 3.1 ps in release 1.2 (R15). The branch with the least room,
  `clock_lane0_inner_middle`, is 65.2 ps wide, so even centred it would keep
  only 2.4 ps at each end. With the 5% derates a compact branch
  at about 315 ps is about 48 ps wide, so a centred branch keeps at most
  11 ps at either end, and the clock ECO centres only the branches within
  3 ps of an end. Three changes were made toward it: the staging flops
  beside the table, the span limit at any size, and 125 sinks a branch.
- The hold repair still ends above its margin at the `rx_data` inputs, and
  further above it than in release 1.2: at FF they keep 33.0 ps of hold at
  the median in release 1.3 (R20), against 31.3 ps in release 1.2 (R15),
  with the repair margin at 15 ps and the target at about 20 ps. The
  `map_data` inputs keep 20.5 ps in both releases (`make hold-classes`).
- The hold ECO mends a shift endpoint with two BUFx2 whatever its slack: in
  R12, whose late branch left `u_control.access_data` at -25.8 ps in `shift`
  before the ECO, two were not enough (-3.4 ps at sign-off). In R20 the worst
  was -3.5 ps before the ECO (`u_apb_slave.apb_prdata[5]`).
- The clock ECO never takes out a chain's first cell, so a branch that comes
  late by more than its chain's tail can give cannot be centred (R12).
- The clock latency ECO centres branches without looking at data slack; it
  changes only branches with less than 3 ps of room, and the hold ECO stage
  repairs setup and slew after it (design review C3).
- Static IR drop is computed by sign-off with ideal supplies along the whole
  length of the block's 12 M7 pins per rail; a chip grid feeds them only where
  its M8 straps cross, which the Integration Notes give by pitch. The chip's
  bumps are not known here, and no chip-level grid has been built on the
  abstract. Every regfile and the pilot table have two M5 straps of each
  net; in R20 the worst drop is 0.85% (5.96 mV) on VDD, at the ungated
  clock tap.
- sign-off's DRC runs on 40 of the die's 196 windows (its default draw).
- Read by OpenSTA in `shift`, the flops behind clock gates are untimed,
  since OpenSTA passes no rising edge through a gate whose SE is held at 1;
  `signoff run` times them. So `make worst-paths` lists in `shift` only
  the endpoints outside the gates; sign-off's own reports list them all.
  Skew between the two clock pins in `shift` is
  not analysed.
- Runs repeat at a fixed thread count; the clock ECO's result at another
  thread count was not compared.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pif_pkg.sv` holds `WINDOW_SYMBOLS` and `INIT_CREDITS_DEFAULT` |
| `macros/` | the project's behavioural models of the three SRAM macros, written from their LEF pins |
| `tb/` | the self-checking testbench (`pif_tb`, eleven runs) |
| `model/` | the Python reference model of the symbol stream and its tests |
| `doc/` | the specification, the interface (ports and registers), the integration notes and the design review |
| `flow/` | ORFS synthesis settings, the constraints (`pif.sdc`, modes `func` and `shift`) and the own layout stages |
| `scripts/` | own checks: floorplan, scan shift, clock regions, four-state reset check, pass-through structure, gated share, SLVT share, idle power; the clock table of the integration notes |
| `tests/` | tests of the own checks, with their testbenches and cell models in `tests/cases/` |
| `signoff/` | the sign-off configuration and the specification's limits |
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
    make signoff SIGNOFF_FLAGS=--record   # writes the run's figures to runs/signoff.csv; not with --release
    make hold-classes   # hold buffers by class with area and power, after make signoff
    make worst-paths    # five worst setup (SS, func) and hold (FF, both modes) paths, after make signoff

`make signoff` runs every own check even when one fails, and fails if any
check fails. It also runs `tests/shares/probe_shares.py`, which writes two
copies of the final database made bad on purpose (30% of the cells swapped to
SLVT; 15% of the gated flops moved onto the clock port's net) and needs the
SLVT and gated-share checks to fail on them, and `make own-probe-clock-regions`,
which needs the clock region check to fail on a copy whose clock root is a
hold cell (`tests/clock_regions/weak_root.py`).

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
