R10 and R11: hold repair that stops at its need, scan by region, staging beside its table
===========================================================================================

Release 1.1 (run R9) spent a fifth of its cells on hold buffers. This record
gives what they cost on R9's final database, the trials that set the new
repair, and runs R10 (the first full run of the change) and R11 (the release
run of 1.2).

What R9's hold buffers cost
---------------------------

``make hold-classes`` on R9's final database, in ``func`` at FF, with the
power of each class from the same activity as the power figures of the
README: the full-load and idle simulations at SS and sign-off's workload
activity at TT. Every activity file annotates 150,190 of 150,190 pins. All
8,626 hold buffers are BUFx2.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Buffers
     - Median hold at FF (ps)
     - Area (um2)
     - Full load, SS (uW)
     - Workload, TT (uW)
     - Idle, SS (uW)
   * - ``rx_data``, ``rx_valid``
     - 513
     - 3,054
     - 36.5
     - 222.6
     - 1,225.6
     - 1,557.7
     - 6.8
   * - ``map_data``, ``map_valid``
     - 516
     - 2,660
     - 25.7
     - 193.9
     - 869.3
     - 1,164.1
     - 5.9
   * - ``apb_*`` and other inputs
     - 60
     - 273
     - 29.1, 29.4
     - 19.9
     - 0.6
     - 0.7
     - 0.6
   * - Register to regfile
     - 376
     - 566
     - 23.5
     - 41.3
     - 176.1
     - 10.1
     - 1.0
   * - Register to table
     - 306
     - 888
     - 34.6
     - 64.8
     - 13.3
     - 15.2
     - 13.3
   * - Scan hop across clock regions
     - 350
     - 599
     - 24.8
     - 43.7
     - 142.4
     - 64.6
     - 12.7
   * - Other register to register
     - 747
     - 586
     - 34.4
     - 42.7
     - 74.6
     - 18.1
     - 3.4
   * - All hold buffers
     - 2,868
     - 8,626
     -
     - 628.8 (11.4%)
     - 2,501.9 (8.1%)
     - 2,830.6 (21.3%)
     - 43.8 (0.9%)

Standard cells take 5,495.9 um2 and 31,077 uW at full load, 13,271 uW on the
workload and 4,716 uW idle in this session. Sign-off's workload figure is
13,308 uW, because its power run reads copies of the macro Liberty files in
which the clock-to-output arcs are combinational; with those copies the
session gives 13,308 uW, and the hold buffers' share is the same either way.
The workload's share is high because the ``map_data`` pins toggle about once
every two cycles there while ``map_valid`` is high 3.9% of the time.

Where the demand comes from
---------------------------

``scripts/hold_path_terms.tcl`` prints the median path of four classes term
by term at FF (``func``, R9's SPEF). The port budgets are counted from the
clock arrival at a reference register, which at FF is
``u_lane0.head_update.window_symbols[130]`` (181.1 ps early, 210.7 ps late).

.. list-table::
   :header-rows: 1

   * - Term (ps)
     - ``rx_data[151]``
     - ``map_data[349]``
     - Staging flop to training table
     - Lane register to regfile
   * - Launch clock, early
     - 181.1
     - 181.1
     - 168.8
     - 186.0
   * - Port driver and wire, or clock to output
     - 2.3
     - 1.7
     - 39.2
     - 36.1
   * - Other cells and wires
     - 2.0
     - 0.7
     - 24.3
     - 35.2
   * - Capture clock, late
     - 218.5
     - 210.2
     - 203.7
     - 214.8
   * - Uncertainty, less CRPR
     - 10.0
     - 10.0
     - 5.0
     - -3.1
   * - Hold time
     - 1.2
     - 1.4
     - 50.0
     - 50.0
   * - Hold buffers on the path
     - 6 (80.9)
     - 5 (62.3)
     - 4 (60.1)
     - 2 (25.8)
   * - Slack
     - 36.5
     - 24.1
     - 33.8
     - 21.3
   * - Buffer delay needed for 0
     - 44.4
     - 38.2
     - 26.4
     - 4.5

At the inputs about 30 ps is derate (early at the reference, late at the
capture flop, with no common path to give back) and 10 ps uncertainty; the
nominal arrivals differ by under 7 ps. At the macros the flat 50 ps hold
time of the typical-only views dominates, with about 30 ps of derate. Over
the register to table endpoints, the launching flops' clock sits 6.8 ps
before the table's at the median (midpoints at FF), and 0.5 ps before the
regfiles' for the register to regfile endpoints. So clock placement accounts
for a few ps only. What set the table class's 34.6 ps median was the flow's
own 20 ps of extra hold uncertainty on the table clock pins at global route,
kept since run R1, where long staging wires into the table lost 25 ps from
the router's estimate to extraction. Every class ends a whole BUFx2 or more
over its need, since each repair stage adds 12 ps steps to its own estimate.

Trials on R9's tree database
----------------------------

The repair of the tree stage was run again on R9's ``4_cts_tree.odb`` (working
folder, 4 threads), then the global route stage.

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells after the tree stage
     - Added at global route
     - Area after global route (um2)
   * - R9 (BUFx2, margin 15 ps)
     - 8,002 BUFx2, 583.3 um2
     - 624
     - about 629
   * - Delay steps, margin 15 ps
     - 1,080 HB4xp67, 1,227 HB2xp67, 1,179 HB1xp67, 268.4 um2
     - 554, then 239 taken out and 176 made smaller
     - 282.7
   * - Delay steps, margin 5 ps at the tree stage
     - 1,076, 233, 1,332 (2,641 cells)
     - 2,053
     - not finished

A lower margin at the tree stage only moved the work to the global route
stage, which closes it in small steps, so the tree stage keeps 15 ps. After
the trim and the new global route, 228 of 12,077 endpoints were under 15 ps
again (42 under 5 ps), so the stage ends with one more repair in small steps.
The first tries of the trim stopped the stage: the incremental router fails
(GRT-0267) on the nets that a removed buffer merges, so the stage now takes
its parasitics from placement while cells change and routes the design again
from the start.

The staging placement and the cluster limit were tried from R9's grid stage
to the tree stage (working folder, 4 threads). The staging words' branches
came out 49.5 to 50.6 ps wide at SS (R9: up to 58.1), 8.4 to 10.0 ps inside
the window, and the block's worst branch 5.1 ps inside (R9 3.9 ps). The
scan stitching by region, tried from R9's placement to the tree stage, left
3 crossings between clock regions (R9 374 by the same count) and no hold
buffer on a crossing hop (594 in R9).

Run R10
-------

R10 is a working-folder run at 8 threads (worktree at commit e550441, then
the fixes below applied to the same folder), from synthesis on. Its tree
stage put in 3,302 hold cells (1,116 HB4xp67, 1,183 HB2xp67, 1,003 HB1xp67).
Three problems showed on the way, each fixed in the flow and the run taken
up again from the global route stage:

- The global route stage stopped at -59.5 ps of setup. With scan stitched by
  region, chain 0 ends on ``u_lane0.crossbar.slot_select[10].select_y[3]``,
  and the port buffer for ``scan_out[0]`` took the whole net, so the select's
  fanout ran through a buffer at the pin. An output's port buffer now drives
  the port alone and stands beside the driver when the net has other loads.
- The next global route came out at -33.7 ps on a crossbar select path. The
  trim's full global route differs from the incremental routes that setup
  was repaired on, so setup is repaired again after it. The stage then ended
  at +4.8 ps of setup and +12.7 ps of hold at FF (R9: +3.1 and +14.0), with
  3,798 hold cells of 280.4 um2 and 39,119 cells. Detailed routing ended with
  0 violations.
- After the hold ECO, hold at FF was -3.2 ps at ``map_data[41]`` and two pins
  stayed over the slew limit. Before the ECO, 117 pins were over the slew
  limit on the extracted wires (43 of them driven by ``INVx1``, 32 by
  ``BUFx5``, 12 by hold cells), since slew was repaired before the trim's new
  routes. The ECO's ``repair_design`` swapped the hold cell of
  ``map_data[41]`` (an HB2xp67 of 63 ps at FF on a long wire) for a BUFx2 of
  25 ps, and the mends had been chosen before. The global route stage now
  repairs slew after the new routes, and the ECO chooses its mends after its
  slew and setup repair. Setup ended at +28.0 ps on a lane 0 head update
  path, so the ECO now repairs every endpoint under 30 ps.

Run R11
-------

R11 continues R10's working folder from the global route stage with the
fixes of commits 272ae95 to 40ff4f8, and ran detailed routing, both
clock latency ECO passes, the hold ECO, the final stage, the GDS, the views,
``signoff run --release`` and the own checks. It is not a release run: its
first stages ran from commit e550441, and its views are not those in
``release/``.

The global route stage repaired 64 slew misses after the trim's new routes
and ended at +7.8 ps of setup and +13.8 ps of hold at FF, with no pin over
the slew limit. The hold ECO took out 8 buffers, mended 57 endpoints with
114 BUFx2, repaired 14 slew pins and one setup endpoint, and left none over
the slew limit. Detailed routing ended with 0 violations.

The tool's summary lines::

    FAIL  rebuilt      1 of 6 items passed, 1 s
    FAIL  electrical   12 of 13 items passed, 92 s
            fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], scan_out[2], scan_out[4], scan_out[5] and 2 more
    FAIL  slack        38 of 39 items passed, 94 s
            fail hold/shift/FF: -0.008884 ns (at least 0), u_apb_slave.request_wdata[11]$_DFF_P_/QN to u_control.access_data[11]$_DFF_P_/D; 4 of 11031 endpoints miss, by 0.03072 ns in all
    PASS  clocks       13 of 13 items passed, 603 s
    PASS  drc          3 of 3 items passed, 716 s
    PASS  ir           2 of 2 items passed, 769 s
    FAIL  record       14 of 18 items passed, 0 s
    SIGNOFF FAIL pif (not signed off): 26 passed; failed: slack, electrical, rebuilt, record; not applicable: frozen, antenna, levels, faults

``rebuilt`` fails because ``release/`` holds release 1.1's views, and
``record`` because the figures moved from R9's (cell area, hold, power and
wire length). The other two are faults of the change:

- Seven output ports at the chain ends had no buffer in the final netlist
  (``assign scan_out[0] = _03276_``, the net of the select flop's QN, with
  its other loads). The global route stage counted them as buffered, but
  each call warned ``RSZ-3015 insertBufferBeforeLoads: no loads specified``:
  the port was looked up by a pattern with escaped brackets, which matched
  nothing, so no buffer was made. With the port given by its name, a trial
  of the stage ended without a message in the legalization after it, so the
  buffer is now made in the database directly, on a new net to the port.
- In ``shift`` one test clock drives both ports, so the paths from the APB
  slave's held write data into ``u_control.access_data`` are timed, which
  are false in ``func``. Every hold repair and both trims ran in ``func``,
  and four of those paths missed by up to 8.9 ps at FF. The global route
  stage now repairs hold in the shift constraints too, and the trims read
  both modes and keep the worse slack. (Both were replaced after run R12,
  which found that a session reading the shift constraints over func's
  stopped the timer: see ``r12_release_candidate``.)

The project's clock check failed at SS in both modes::

    clock_regions: FAIL func slow lane1 at 351.0 ps, over 350 (u_lane1.crossbar.slot_select[9].select_y[3]$_DFF_P_/CLK)

Lane 1's inner middle branch holds 182 sinks. It was 58.2 ps wide at the
tree stage and 68.7 ps after routing, and the clock ECO, whose chain steps
are 3 to 4 ps, cannot centre a branch that wide in the 70 ps window. The
tree stage now splits any branch over 125 sinks (was 250). On R11's
placement this gives 95 branches, at most 56.5 ps wide on the tree stage's
estimate (58.2 with 250), the worst 6.3 ps inside the window (5.8).

Trials of the global route stage after R11
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixes above were tried on R11's tree database in working folders. One
trial, with the tree split at 125 sinks and R11's own scripts, finished the
stage at +28.0 ps of setup and +14.6 ps of hold at FF (estimates), with 91
hold cells taken out and 422 made smaller. Five others, with the new port
buffers, the shift-mode repair and the two-mode trim, ended without any
message at different steps (in the slew repair after the trim, twice in the
legalization after the first slew repair, and twice right after the tie
cells), so the new scripts have not yet been run through the stage, and the
cause of those ends is not known. The last two, with the port buffer made
in the database, ended before they reached the port buffers.

Insertion window by cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~

From ``5_2_clock.clock.rpt`` (func, SS, extracted wires after the second
clock ECO pass), the room is the distance of the earliest early or latest
late arrival to the nearer edge of 280 to 350 ps. 70 of the 80 branches end
less than 10 ps inside the window, as in R9. The training table's staging
words are now one branch each:

.. list-table::
   :header-rows: 1

   * - Branch
     - Sinks
     - Early (ps)
     - Late (ps)
     - Width (ps)
     - Room (ps)
   * - ``u_tables.g_stage[0]`` to ``[7]`` (eight branches)
     - 32 each
     - 285.8 to 288.3
     - 334.4 to 337.7
     - 48.0 to 49.4
     - 5.8 to 8.3
   * - Staging clusters in R9 (14 branches)
     - 16 or 32
     - from 282.5
     - to 347.5
     - up to 61.5
     - from 2.5
   * - ``clock_lane1_inner_middle``
     - 182
     - 282.3
     - 351.0
     - 68.7
     - -1.0
   * - ``clock_lane1_inner_south_2``
     - 159
     - 286.8
     - 349.5
     - 62.7
     - 0.5

No cluster reaches 10 ps of room at SS: with the 5% derates a compact
branch at about 315 ps is about 48 ps wide, which leaves at most 11 ps at
either end when it is exactly centred, and the clock ECO centres only to
within 2 ps. This target is listed as missed.
