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

![M7 supply pins and clock trunk (runs R13 and R15)](runs/r13_supply.png)

The final layout of release 1.2 (run R13, whose final database the release
run R15 rebuilt byte for byte): the VDD and VSS straps on M7 (red), which are
the block's supply pins, the routed trunk of both clocks (cyan) and the
outlines of the ten SRAM macros. Drawn by `flow/scripts/image.tcl` with
`IMAGE_MODE=supply` (`make supply-image`).

## Targets and results

Release 1.2 is commit 7271aeb. Its figures come from run R15, one
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout of
that commit, with an empty build folder, an empty HOME and the locked limits
beside it: synthesis to GDS, both clock latency ECO passes, the hold ECO,
views, `signoff run --release` and every own check, in 104.6 minutes.
It gives **SIGNOFF PASS pif: 30 passed** (both modes, SS, TT and FF,
extracted parasitics, with the release bars), and every own check passes, so
the block is signed off. Sign-off also found the committed hand-off views in
`release/` equal to the ones just built, and every recorded figure equal to
`runs/signoff.csv`: R15 rebuilt the final database of the last dev run,
R13, byte for byte. The record is `runs/r14_release.rst`. The block is flat, so
the sign-off timing is the flat timing of the whole design.

Release 1.2 takes back the area and power that release 1.1 spent on hold
buffers and on the scan order, without giving up what 1.1 met. How the cost
was measured and the change planned is in `runs/r10_hold_recovery.rst`, the
dev runs in `runs/r12_release_candidate.rst`, and the method in the
Specification, sections Clocks, Scan, Power grid and Hold repair. The
changes from release 1.1:

- Hold repair in delay steps with the kit's hold cells (HB4xp67, HB2xp67,
  HB1xp67), which give up to four times the delay of a BUFx2 for their area.
  The platform bars every `*xp*` cell to ease pin access and congestion. Here
  they are allowed in the hold repair only, and detailed routing of R10 to
  R15 ended with no violation.
- A repair margin of 15 ps at FF, derived in the Specification, and a trim of
  every hold buffer past its need at global route and in the hold ECO, which
  read one mode each. Hold in `shift` is mended by the hold ECO from a
  session of its own, since a session that reads the shift constraints over
  func's kept func's exceptions and stopped the timer (R12's record).
- Scan stitched by clock region: 3 crossings instead of 374, and no hold
  buffer on a scan hop between regions (599 in R9). Each chain ends on a port
  buffer made by the stitching stage.
- The training table's staging flops set beside the table, a cluster span
  limit at any size, branches of at most 125 sinks, and M5 straps at 1.9 um,
  two of each net over every regfile and the pilot table (design review C5
  and G2).
- Clock nets routed on M5 to M7, as the tree's wire estimate assumes: with M4
  allowed, one branch feed took a 95 um detour in R12 and its branch ended at
  371.0 ps.

Release 1.1 (commit b9584cf, run R9, record `runs/r9_release.rst`) can
still be rebuilt from its own commit: `git checkout b9584cf` and
`make signoff THREADS=8` with an empty build folder; its views are in
`release/` at that commit. So can release 1.0 (commit 0baf0ad, run R5).

Release 1.1 (R9) against release 1.2 (R15), for the README's targets and
the change's own. Sign-off figures come from each release run's
`signoff run --release`, the rest from the own checks and
`make hold-classes` on its final database. Every figure of the target table
below is set beside R9's in `runs/r14_release.rst`.

| figure | R9 (release 1.1, b9584cf) | R15 (release 1.2, 7271aeb) |
|---|---|---|
| setup slack at SS, `func`; `shift` | +42.2 ps; +4,793.0 ps | +36.9 ps; +4,660.0 ps |
| hold slack at FF, `func` and `shift` | +11.2 ps | +11.8 ps |
| hold buffers, count and area | 8,626 BUFx2, 628.8 um2 | 3,750 (993 HB4xp67, 1,299 HB2xp67, 1,247 HB1xp67, 211 BUFx2), 284.2 um2 (45.2%) |
| hold buffers' standard-cell power at full load (SS) | 2.50 mW | 0.82 mW |
| standard-cell area, placed cells | 5,495.9 um2, 44,137 (48,147 with taps) | 5,140.0 um2, 39,301 (43,311 with taps) |
| standard-cell power at full load (SS), workload (TT), 300G, idle | 31.08, 13.31, 20.01, 4.72 mW (idle 15.2%) | 28.57, 11.11, 18.19, 4.46 mW (idle 15.6%) |
| power on the workload, block | 45.31 mW | 43.12 mW |
| insertion delay at SS, `core_clk`; `pclk` | 282.7 to 348.6 ps; 290.1 to 335.5 ps | 283.2 to 346.9 ps; 288.8 to 335.7 ps |
| least room of a cluster in the window (target 10 ps) | 1 to 3 ps at the staging clusters | 3.1 ps; staging words 4.1 to 6.2 ps |
| skew, clock check at SS and FF; sign-off | 17.6, 33.2 ps; 47.7 ps | 15.1, 26.5 ps; 45.4 ps |
| regional gate clock pins at SS | 82.3 ps | 77.5 ps |
| static IR drop, VDD; VSS | 0.86% (6.04 mV); 0.81% (5.69 mV) | 0.60% (4.23 mV); 0.81% (5.67 mV) |
| scan: chains, region crossings | 8 of 630 to 631 flops, 374 | 8 of 630 to 631 flops, 3 |
| DRC, LVS; router violations, overflow | clean; 0, 0 | clean; 0, 0 |
| gated share, SLVT share | 94.9%, 0.0% | 94.9%, 0.0% |
| coverage; mutants caught | 99.3%, 98.0%; 29 of 30, 20 of 20 | the same |

Setup fell by 5.3 ps on release 1.1's worst path (the mapper's valid bit
into lane 1's credit count), whose capture branch came 5.1 ps earlier; it
stays above the change's floor of +30 ps. Two targets of the change stay
missed and are listed under Open items: every cluster 10 ps inside the
window, and the `rx_data` inputs' median hold within about 5 ps of the
repair margin.

RTL freeze is declared at commit aeb1ba6, with the outline fixed at a core of
127.98 um square (474 rows) inside a 132.30 um die, 17,503 um2. Later RTL
changes need a reason from a report, a review or a failing test. One has
followed: commit 793fbaf takes the core reset out of the training staging
register's clock gates, on the failing run `+test=core_reset`.

Figures come from `signoff run --release` in run R15 (its report), or from
the project's own scripts named in the row, run by `make signoff` on the same
database. SRAM timing and power rest on typical-only views and the macros'
stated figures, so those paths and that power are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack at SS, both modes | >= 0 | +36.9 ps (`func`), +4,660.0 ps (`shift`) | R15, 7271aeb |
| hold slack at FF, both modes | >= 0 | +11.8 ps | R15, 7271aeb |
| placed WNS before the first route | >= -44 ps | 0 (worst path +96.1 ps; +23.6 ps on global-route parasitics) | R15, 7271aeb |
| insertion delay, every flop and macro clock pin (SS) | 280 to 350 ps | 283.2 to 346.9 ps in `func` and `shift`; `pclk` 288.8 to 335.7 ps (`scripts/clock_regions.tcl`) | R15, 7271aeb |
| skew across regions and macros | 80 ps | 15.1 ps at SS, 26.5 ps at FF (`scripts/clock_regions.tcl`); 45.4 ps in sign-off | R15, 7271aeb |
| regional gate clock pins | within 130 ps | 77.5 ps at SS | R15, 7271aeb |
| flops outside the pass-through behind a clock gate | >= 85% | 94.9% (`scripts/gated_share.py`) | R15, 7271aeb |
| SLVT share of cells | <= 25% | 0.0%, 0 of 39,301 cells (`scripts/slvt_share.py`) | R15, 7271aeb |
| utilization at floorplan | 48% | 47.96% | R1, 6f673d3 (outline unchanged since) |
| static IR drop | 3% per rail | 0.60% (4.23 mV) on VDD, 0.81% (5.67 mV) on VSS, fed along the block's M7 pins; under chip M8 straps see the Integration Notes, Power | R15, 7271aeb |
| power on the workload | | 43.12 mW, 32.0 mW of it the macros | R15, 7271aeb |
| idle standard-cell power | <= 18% of full load | 15.6%, 4.46 of 28.57 mW at SS; 300G setting 18.19 mW (`scripts/power_activity.py`, `scripts/idle_power.py`) | R15, 7271aeb |
| no control output unknown after reset (four-state) | none | none in 300 cycles (`scripts/xcheck.py`, final netlist) | R15, 7271aeb |
| pass-through structure | two flops per bit | 513 of 513 bits (`scripts/passthrough_structure.py`) | R15, 7271aeb |
| scan shift through every chain | all chains | 8 chains of 630 to 631 flops (`scripts/scan_shift_sim.py`) | R15, 7271aeb |
| hand-off views agree | | LEF, netlist, 2 Liberty models and 2 constraint sets agree, supply pins on M7 clear of obstructions; the check fails on 6 bad copies (`scripts/check_views.py`); the committed views in `release/` equal the rebuilt ones (sign-off) | R15, 7271aeb |
| DRC, LVS | clean | clean; DRC on 40 of 196 windows, 14,244 markers in 13 rules that stock blocks break | R15, 7271aeb |
| router violations, overflow | 0 | 0, 0 | R15, 7271aeb |
| coverage on the RTL | 90% of lines and branches | 99.3%, 98.0% | R15, 7271aeb |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30, 20 of 20 | R15, 7271aeb |
| payload per superframe (T = 64, P = 32) | 3,906 | 3,906 (`+test=workload`) | R15, 7271aeb |
| pass-through | 2 cycles | 2 (`+test=workload`) | R15, 7271aeb |
| mapper latency | <= 10 cycles | 10 (`+test=workload`) | R15, 7271aeb |
| placed instances | about 48,000 planned | 43,311 with taps (39,301 cells); the plan was an estimate, and the count is neither padded nor cut | R15, 7271aeb |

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
- No cell cluster ends 10 ps inside the insertion window at SS: in release 1.2
  (R15) the least room is 3.1 ps, the staging words keep 4.1 to 6.2 ps, and 7 of 93
  branches in `func` keep 10 ps. With the 5% derates a compact branch at
  about 315 ps is about 48 ps wide, so a centred branch keeps at most 11 ps
  at either end, and the clock ECO centres only the branches within 3 ps of
  an end. Three changes were made toward it: the staging flops beside the
  table, the span limit at any size, and 125 sinks a branch.
- The hold repair still ends above its margin at the `rx_data` inputs: in release
  1.2 (R15) they keep 31.3 ps of hold at FF at the median and `map_data` 20.5 ps,
  against the 15 ps margin and the target of about 20 ps (R9: 36.5 and
  25.7).
- The hold ECO mends a shift endpoint with two BUFx2 whatever its slack: in
  R12, whose late branch left `u_control.access_data` at -25.8 ps in `shift`
  before the ECO, two were not enough (-3.4 ps at sign-off). In R13 and R15 the
  worst was -2.6 ps before the ECO.
- The clock ECO never takes out a chain's first cell, so a branch that comes
  late by more than its chain's tail can give cannot be centred (R12).
- The clock latency ECO centres branches without looking at data slack; it
  changes only branches with less than 3 ps of room, and the hold ECO stage
  repairs setup and slew after it (design review C3).
- Static IR drop is computed by sign-off with ideal supplies along the whole
  length of the block's 12 M7 pins per rail; a chip grid feeds them only where
  its M8 straps cross, which the Integration Notes give by pitch. The chip's
  bumps are not known here, and no chip-level grid has been built on the
  abstract. In release 1.1 lane 0's regfiles have one M5 strap of each net
  and the worst drop; release 1.2 gives them two (R15: 0.60%, 4.23 mV, on
  VDD, against 0.86% in release 1.1).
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
    make signoff SIGNOFF_FLAGS=--record   # writes the run's figures to runs/signoff.csv; not with --release
    make hold-classes   # hold buffers by class with area and power, after make signoff
    make worst-paths    # five worst setup (SS, func) and hold (FF, both modes) paths, after make signoff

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
