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
