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

![M7 supply pins and clock trunk (run R13)](runs/r13_supply.png)

Run R13's final layout (the release 1.2 candidate): the VDD and VSS straps on
M7 (red), which are the block's supply pins, the routed trunk of both clocks
(cyan) and the outlines of the ten SRAM macros. Drawn by
`flow/scripts/image.tcl` with `IMAGE_MODE=supply` (`make supply-image`).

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

### Release 1.2 candidate

Release 1.2 takes back the area and power that release 1.1 spent on hold
buffers and on the scan order. Its flow is on main and is not yet signed
off: its dev run R13 (commit e347d26, a clean worktree, from the global route
stage of run R12's build folder) passes every sign-off check but `rebuilt`
and `record`, and every own check. Those two fail in any run ahead of a
release, since they compare with the committed views and figures; `release/`
now holds R13's views and `runs/signoff.csv` its figures (a
`signoff run --record` on R13's final database). The release run, one
`make signoff THREADS=8 SIGNOFF_FLAGS=--release` from a clean checkout with
an empty build folder and an empty HOME, has not been made. Until it passes,
release 1.1 is the release: `git checkout b9584cf` and
`make signoff THREADS=8` with an empty build folder rebuild it, and its views
are in `release/` at that commit. The record of R12 and R13 is
`runs/r12_release_candidate.rst`; how the change was measured and planned is
in `runs/r10_hold_recovery.rst` and in the Specification, sections Clocks,
Scan, Power grid and Hold repair. The changes from release 1.1:

- Hold repair in delay steps with the kit's hold cells (HB4xp67, HB2xp67,
  HB1xp67), which give up to four times the delay of a BUFx2 for their area.
  The platform bars every `*xp*` cell to ease pin access and congestion. Here
  they are allowed in the hold repair only, and detailed routing of R10 to
  R13 ended with no violation.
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

Release 1.1 (R9) against the 1.2 candidate (R13), for the README's targets
and the change's own. R13's sign-off figures come from its
`signoff run --release`, the rest from the own checks and `make hold-classes`
on its final database.

| figure | R9 (release 1.1, b9584cf) | R13 (1.2 candidate, e347d26) |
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
| static IR drop, VDD | 0.86% (6.04 mV) | 0.81% (5.67 mV) |
| scan: chains, region crossings | 8 of 630 to 631 flops, 350 | 8 of 630 to 631 flops, 3 |
| DRC, LVS; router violations, overflow | clean; 0, 0 | clean; 0, 0 |
| gated share, SLVT share | 94.9%, 0.0% | 94.9%, 0.0% |
| coverage; mutants caught | 99.3%, 98.0%; 29 of 30, 20 of 20 | the same |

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
- Release 1.2 is not signed off. Its dev run R13 passes every sign-off
  check but `rebuilt` and `record` (which compare with the views and figures
  that were then committed, release 1.1's) and every own check; its views and
  figures are now committed, and the release run from a clean checkout has
  not been made. R13 ran from R12's build folder at the global route stage,
  so its synthesis to tree stages ran from commit 594cc0f (unchanged since
  for those stages); the release run rebuilds all of them.
- No cell cluster ends 10 ps inside the insertion window at SS: in R13 the
  least room is 3.1 ps, the staging words keep 4.1 to 6.2 ps, and 7 of 93
  branches in `func` keep 10 ps. With the 5% derates a compact branch at
  about 315 ps is about 48 ps wide, so a centred branch keeps at most 11 ps
  at either end, and the clock ECO centres only the branches within 3 ps of
  an end. Three changes were made toward it: the staging flops beside the
  table, the span limit at any size, and 125 sinks a branch.
- The hold repair still ends above its margin at the `rx_data` inputs: in R13
  they keep 31.3 ps of hold at FF at the median and `map_data` 20.5 ps,
  against the 15 ps margin and the target of about 20 ps (R9: 36.5 and
  25.7).
- The hold ECO mends a shift endpoint with two BUFx2 whatever its slack: in
  R12, whose late branch left `u_control.access_data` at -25.8 ps in `shift`
  before the ECO, two were not enough (-3.4 ps at sign-off). In R13 the worst
  was -2.6 ps before the ECO.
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
  and the worst drop; the flow now gives them two (R13: 0.81% on VDD).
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
