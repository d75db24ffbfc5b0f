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

![Clock trunk and regions (run R3)](doc/pif_layout.png)

Run R3 after the clock tree stage: registers of lane 0 (green), lane 1
(yellow), the ungated control (magenta) and the pass-through strips (dark
magenta), the eight buffer macros in their lanes' colours, the table macros
(red), and the trunk of both clocks (cyan). Drawn by `flow/scripts/image.tcl`
with `IMAGE_MODE=trunk`.

## Targets and results

The figures come from run R3, one `make signoff` from a clean checkout of
commit 381f4ab, synthesis to GDS, views, sign-off and the project's own
checks, in 89.8 minutes at eight threads. `signoff run` passes on it:
**SIGNOFF PASS pif: 28 passed** (both modes, SS, TT and FF, extracted
parasitics). Its first sign-off pass failed only the `signoff/pending` rows
that had nothing left to fail; with them removed (commit 8501cea) the same
target ran again on the unchanged database and gave the pass. One target of
the specification is still missed, and the project's own check of it fails,
so `make signoff` exits with an error and the block is not signed off: the
insertion delay at SS is 284.1 to 374.3 ps against 280 to 350 ps (see Open
items and `signoff/pending`). Every other target in the table below is met.
The block is flat, so the sign-off timing is the flat timing of the whole
design.

RTL freeze is declared at commit aeb1ba6, with the outline fixed at a core of
127.98 um square (474 rows) inside a 132.30 um die, 17,503 um2. Later RTL
changes need a reason from a report, a review or a failing test. One has
followed: commit 793fbaf takes the core reset out of the training staging
register's clock gates, on the failing run `+test=core_reset`.

Figures from run R3 come from `signoff run` on its final database (its
report and `runs/signoff.csv`), or from the project's own scripts named in
the row, run by `make signoff` on the same database. SRAM timing and power
rest on typical-only views and the macros' stated figures, so those paths
and that power are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack at SS, both modes | >= 0 | +17.5 ps (`func`), +4,805 ps (`shift`) | R3, 381f4ab |
| hold slack at FF, both modes | >= 0 | +3.7 ps | R3, 381f4ab |
| placed WNS before the first route | >= -44 ps | 0 (worst path +111.1 ps) | P2, 78da2d0 |
| insertion delay, every flop and macro clock pin (SS) | 280 to 350 ps | 284.1 to 374.3 ps, **missed** (`scripts/clock_regions.tcl`) | R3, 381f4ab |
| skew across regions and macros | 80 ps | 43.5 ps at SS, 50.5 ps at FF (`scripts/clock_regions.tcl`); 50.6 ps in sign-off | R3, 381f4ab |
| regional gate clock pins | within 130 ps | 80.3 ps at SS | R3, 381f4ab |
| flops outside the pass-through behind a clock gate | >= 85% | 94.9% (`scripts/gated_share.py`) | R3, 381f4ab |
| SLVT share of cells | <= 25% | 0% (`scripts/slvt_share.py`) | R3, 381f4ab |
| utilization at floorplan | 48% | 47.96% | R1, 6f673d3 (outline unchanged since) |
| static IR drop | 3% per rail | 0.58% (4.04 mV), supplies ideal at the block's M6 pins | R3, 381f4ab |
| power on the workload | | 43.49 mW, 32.0 mW of it the macros | R3, 381f4ab |
| idle standard-cell power | <= 18% of full load | 11.1% (`scripts/power_activity.py`, `scripts/idle_power.py`) | R3, 381f4ab |
| no control output unknown after reset (four-state) | none | none in 300 cycles (`scripts/xcheck.py`, final netlist) | R3, 381f4ab |
| pass-through structure | two flops per bit | 513 of 513 bits (`scripts/passthrough_structure.py`) | R3, 381f4ab |
| scan shift through every chain | all chains | 8 chains of 630 to 631 flops (`scripts/scan_shift_sim.py`) | R3, 381f4ab |
| DRC, LVS | clean | clean; DRC on 40 of 196 windows, 15,150 markers in 13 rules that stock blocks break | R3, 381f4ab |
| router violations, overflow | 0 | 0, 0 | R3, 381f4ab |
| coverage on the RTL | 90% of lines and branches | 99.3%, 98.0% | R3, 381f4ab |
| payload per superframe (T = 64, P = 32) | 3,906 | 3,906 (`+test=workload`) | R3, 381f4ab |
| pass-through | 2 cycles | 2 (`+test=workload`) | R3, 381f4ab |
| mapper latency | <= 10 cycles | 10 (`+test=workload`) | R3, 381f4ab |
| placed instances | about 48,000 planned | 47,539 with taps (43,529 cells) | R3, 381f4ab |

The SDC sets no `set_max_transition -clock_path`, so the project has no own
check of clock pin slew; sign-off's electrical check covers the slew limits.

## Open items

- Insertion delay at SS (run R3): 284.1 to 374.3 ps against 280 to 350 ps.
  The outer north branch of each lane is fed by a repeater net that the
  router takes round the macros, and ends at 374.3 and 371.5 ps; nine more
  branches end 0.4 to 6.6 ps over 350 ps. Each branch spans 41.8 to 71.4 ps
  from its earliest early to its latest late arrival against the 70 ps
  window, and the routed branches sit 2.3 ps earlier to 29.6 ps later than
  the tree stage's estimate, on which it centres them. The two table
  staging gates drive flops on both sides of lane 0's macro column, which
  makes their branches about as wide as the window. A rebalance on global
  routes (after R1) and repeaters placed at the macro channels (after R3)
  were tried and are not in the flow (runs/r1_clock_recheck.rst,
  runs/r3_signoff.rst).
- Hold at FF is met by 3.7 ps. The hold ECO stage, tried on R2's routed
  database with 19 endpoints, left 230 router violations after a retry and
  stopped, so a later database that needs it cannot yet be mended by it.
- Static IR drop is computed with ideal supplies at the block's 24 M6 pin
  shapes per rail; the chip's bumps are not known here.
- sign-off's DRC ran on 40 of the die's 196 windows (its default draw).
- One mutant survives (29 of 30 caught): `u_control.state[0]` stuck at 0 in
  the accept term makes the core copy the held APB request a second time,
  in the cycle after it accepts it. The APB side changes that request only
  at a `pclk` edge at least 10 ns after raising it, and the core accepts
  within four `core_clk` cycles, so at the specified clocks both copies are
  equal and no bench run can tell them apart. `+test=core_reset` now also
  holds a write across the end of a core reset (released with, before and
  after the APB reset) and checks the outcome that the interface gives; it
  passes on the design and on the mutant alike.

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
| `runs/` | the table of runs, a record of each run that decided something, and the layout pictures |

## Tools

The project needs the installed ASAP7 kit in OpenROAD-flow-scripts
(`$FLOW_HOME`), OpenROAD, Yosys (with `read_slang`), Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and the machine's sign-off command
`signoff`, which is the project's sign-off. Only SIGNOFF PASS counts as signed
off.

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
SPEF without a message. Its tests in `tests/views` need it to fail on copies
with a port dropped from the LEF, a port's arcs dropped from the Liberty, an
SDC naming a missing object, and a missing SPEF. Read by OpenSTA in `shift`,
the flops behind clock gates are left untimed, since OpenSTA passes no rising
edge through a gate whose SE is held at 1; `signoff run` times them.

`make test` runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset check on the RTL, the flow through global placement with
its constraint, supply and floorplan checks, and `signoff run --early` on the
placed database. Runs are repeatable at a fixed thread count (`THREADS`).
