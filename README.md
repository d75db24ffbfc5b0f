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
the SS corner, with ten SRAM macros.

The design is **not signed off**. The first routed database (run R1) has been
through every check of `signoff run`, group by group, and each miss stands in
`signoff/pending` with its figure. Run R2 rebuilt it with the fixes that R1
called for and has been through the timing checks only. The block is flat,
so the sign-off timing is the flat timing of the whole design.

RTL freeze is declared at commit aeb1ba6, with the outline fixed at a core of
127.98 um square (474 rows) inside a 132.30 um die, 17,503 um2. Later RTL
changes need a reason from a report, a review or a failing test. One has
followed: commit 793fbaf takes the core reset out of the training staging
register's clock gates, on the failing run `+test=core_reset`. Run R1 predates it.

![Routed design (run R2)](runs/r2_final.png)

## Targets and results

Figures from run R1 come from `signoff run` on its final database with
extracted parasitics (groups timing, layout, decks, logic, function, project),
or from the project's own scripts named in the row. Checks marked "renamed
copy" ran on a copy of the R1 database whose clashing clock net names were
renamed (see Open items). SRAM timing rests on typical-only views, so those
paths are estimates.

| target | limit | measured | run, commit |
|---|---|---|---|
| setup slack at SS, both modes | >= 0 | met (signoff slack); +1.1 ps in the flow's own analysis | R2, af1c984 |
| hold slack at FF, both modes | >= 0 | -4.1 ps, 4 endpoints in func and 5 in shift at map_data inputs (open) | R2, af1c984 |
| placed WNS before the first route | >= -44 ps | 0 (worst path +111.1 ps) | P2, 78da2d0 |
| insertion delay, every flop and macro clock pin (SS) | 280 to 350 ps | 280.4 to 366.8 ps (open; `scripts/clock_regions.tcl`) | R2, af1c984 |
| skew across regions and macros | 80 ps | 41.0 ps at SS (`scripts/clock_regions.tcl`) | R2, af1c984 |
| regional gate clock pins | within 130 ps | 82.1 ps at SS | R2, af1c984 |
| flops outside the pass-through behind a clock gate | >= 85% | 94.9% (`scripts/gated_share.py`) | R1, 6f673d3 |
| SLVT share of cells | <= 25% | 0% (`scripts/slvt_share.py`) | R1, 6f673d3 |
| utilization at floorplan | 48% | 47.96% | R1, 6f673d3 |
| static IR drop | 3% per rail | 0.69% (4.8 mV), renamed copy | R1, 6f673d3 |
| power on the workload | | 43.4 mW, 32.0 mW of it macros, renamed copy | R1, 6f673d3 |
| idle standard-cell power | <= 18% of full load | 11.1% (3.199 of 28.741 mW; `scripts/power_activity.py`, `scripts/idle_power.py`) | R2, af1c984 |
| pass-through structure | two flops per bit | 513 of 513 bits (`scripts/passthrough_structure.py`) | R2, af1c984 |
| DRC, LVS | clean | clean (0 markers beyond the stock ones) | R1, 6f673d3 |
| router violations, overflow | 0 | 0, 0 | R1, 6f673d3 |
| payload per superframe (T = 64, P = 32) | 3,906 | 3,906 (`+test=workload`) | R1, 6f673d3 |
| pass-through | 2 cycles | 2 (`+test=workload`) | R1, 6f673d3 |
| mapper latency | <= 10 cycles | 10 (`+test=workload`) | R1, 6f673d3 |
| placed instances | about 48,000 planned | 47,303 with taps (43,283 cells) | R1, 6f673d3 |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `pif_pkg.sv` holds `WINDOW_SYMBOLS` and `INIT_CREDITS_DEFAULT` |
| `macros/` | the project's behavioural models of the three SRAM macros, written from their LEF pins |
| `tb/` | the self-checking testbench (`pif_tb`, eleven runs) and its open items |
| `model/` | the Python reference model of the symbol stream and its tests |
| `doc/` | the specification, the interface (ports and registers) and the design review |
| `flow/` | ORFS synthesis settings, the constraints (`pif.sdc`, modes `func` and `shift`) and the own layout stages |
| `scripts/` | own checks: floorplan, scan shift, clock regions, four-state reset check, pass-through structure, gated share, SLVT share, idle power |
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

`make test` runs the model's tests, `signoff run --only lock,design,bench,coverage,mutants`,
the four-state reset check on the RTL, the flow through global placement with
its constraint, supply and floorplan checks, and `signoff run --early` on the
placed database. Runs are repeatable at a fixed thread count (`THREADS`).

## Open items

- All eleven bench runs pass on the RTL. A sign-off run of coverage gave
  99.3% of lines and 98.0% of branches, and mutants caught 29 of 30 and 20 of
  20 (commit 6a6013e's bench); both run in CI since then (495 s for the
  sign-off part at four threads). The surviving mutant,
  `u_control.state[0]` stuck at 0 in the accept term, shows only if a request
  is still held when a core reset ends, which no run produces.
- Run R1's clock tree named a trunk buffer and its output net alike, so its
  final netlist cannot be read by Yosys or Icarus; the clock tree stage now
  gives new nets a `_net` suffix, but the flow has not been rebuilt since.
  Equivalence, RTL comparison, crossings, power and IR drop passed on a copy
  with the nets renamed.
- Insertion delay at SS is 280.8 to 367.2 ps against 280 to 350 ps on R1's
  renamed copy with complete parasitics (the flow's own SPEF lacked the delay
  chain nets, which gave the earlier figure of 216 to 299 ps). Four branches
  fed by long repeater nets are 12 to 25 ps late, because those nets are
  routed round the macros at up to twice their estimated length
  (runs/r1_clock_recheck.rst). A rebalance on the global routes did not
  converge and is not in the flow.
- Run R2 (commit af1c984, built in a working folder, not from a clean
  checkout) has only `signoff run --only slack,parasitics,electrical` and the
  own clock, idle power and pass-through checks behind it. Hold at FF misses
  by 4.1 ps at four map_data input paths, which the flow's own analysis reads
  10 ps easier, so the hold ECO stage found nothing to mend. R1's misses at
  the training table are gone (global route repair now gives the table
  macros' clock pins 20 ps more hold uncertainty).
- 219 delay-chain nets of R1's clock tree have no parasitics in its SPEF
  (fixed by the routing stages' renaming); eight ports met logic with no
  buffer (the global route stage now buffers them); the scan ports' budget
  entries were added after R1.
- The pass-through structure script counts lockup latches named
  `scan_lockup_*` as scan ends since R2; its pytest has no case for a lockup
  latch yet.
- The reference model's credit loop is one cycle longer than the RTL's.
