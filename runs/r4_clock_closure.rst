R4 clock closure (working folder)
=================================

Run R4 built the flow of this work in a working folder, from run R3's placed
database (every stage up to detailed placement matched R3's content and was
not rebuilt), at eight threads to detailed routing and six to eight in the
ECO stages. Its scripts are those of commit 7262818 except where a step below
says otherwise. It is not a clean checkout and not a sign-off run; the
release run repeats it from a clean checkout.

Cause and fix
-------------

R3 missed the insertion window (284.1 to 374.3 ps at SS against 280 to 350)
for three reasons, each met where it arises.

Wide branches. The table staging words' flops lie on both sides of lane 0's
regfile column, since the channel between the tables, where their pins face,
is kept free for the pin escapes. Their subtrees were 69 to 71 ps wide, and
``clock_ungated_north`` 69.7 ps. The tree stage now splits a branch at the
median of its longer side until it holds 250 pins or fewer within 50 um
half-perimeter (or fewer than 32 pins), and a spread fine gate drives one
branch per cluster through a fanout buffer. The widest branch is now
62.4 ps.

Routed feeds round the column. Each lane's outer branches now hang on one
crossing buffer just outside the column, level with the regfile gap nearest
the lane gate. Before any ECO, the lanes were already inside the window
(lane 0 284.1 to 346.5 ps, lane 1 285.8 to 346.8 ps).

No correction after routing. A clock latency ECO (``clock_eco.tcl``) now
times each branch on the extracted wires and changes the chain behind its
first cell and the root's size, each change tried and timed. A first version
chose chains from mean cell delays, and on R3's database left branches up to
21 ps off the middle after one pass. A second version tried each change, but
destroyed and rebuilt routed cells and let resized roots grow; legalization
moved a root 9 um and two lane 0 branches came out 11 and 13 ps late. The
version in the flow keeps removed cells aside for reuse in place, tries no
size wider than the routed one, and changes only branches with less than
3 ps of room::

    clock_u_tables_g_stage_3_u_stage_gate_u_icg_2: -10.9 ps off, 0.3 ps after its chain changed
    clock_ungated_east_3: 22.8 ps off, -0.0 ps after its chain changed
    branches changed: 24, delay cells made: 29
    [INFO DRT-0199]   Number of violations = 0.

The second pass found one branch 2.4 ps inside the window that no change
could move nearer its middle, and passed the database on.

Other findings
--------------

Global routing's hold repair, allowed to give up setup, left four
pass-through input paths up to 36.1 ps short, through a hold buffer
legalized away from its chain (170 ps of slew). The stage now repairs setup
again after it, then hold without giving up setup: +3.9 ps setup and
+13.9 ps hold at global route.

Detailed routing left a lane 0 path through two high-fanout enable nets at
-23.4 ps on extracted wires (+8.8 ps at global route). The hold ECO stage now
repairs setup first; two Vt swaps took it to +5.6 ps.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (SS unless named)
     - R3
     - R4 before the clock ECO
     - R4 final
   * - Lane 0 insertion (ps)
     - 289.9 to 374.3
     - 284.1 to 346.5
     - 284.1 to 346.5
   * - Lane 1 insertion (ps)
     - 285.1 to 371.5
     - 285.8 to 346.8
     - 285.8 to 346.8
   * - Tables insertion (ps)
     - 292.7 to 334.8
     - 288.8 to 330.7
     - 288.8 to 330.7
   * - Ungated insertion (ps)
     - 284.1 to 356.6
     - 277.9 to 365.0
     - 283.1 to 348.6
   * - ``pclk`` insertion, ``shift`` (ps)
     - 290.1 to 339.3
     - not run
     - 291.5 to 339.7
   * - Widest branch (ps)
     - 71.4
     - 62.4
     - 62.4
   * - Skew, SS and FF (ps)
     - 43.5, 50.5
     - not run
     - 21.9, 33.1
   * - Regional gate pins (ps)
     - 80.3
     - 75.8
     - 75.8
   * - Setup, flow's extraction (ps)
     - +15.4
     - -23.4
     - +5.6
   * - Hold at FF, flow's extraction (ps)
     - +3.7
     - +9.8
     - +9.7
   * - Hold buffers, tree stage and global route
     - 7,755 and 532
     - 8,024 and 496
     - 8,024 and 496

``scripts/clock_regions.tcl`` passes on R4's final database in ``func`` and
``shift`` at SS and FF. The figures before the ECO are from the same script
on ``5_2_route.odb`` in ``func``.

Hold buffers by class
---------------------

R3's tree-stage repair (7,755 BUFx2 for 2,284 endpoints within its 15 ps
margin) was classed on R3's ``4_cts_tree.odb``, timed as the repair saw it,
by walking each buffer to the endpoints it serves and back to its driver.
Buffers serving two classes (339) are split between them, and 8 reached no
listed endpoint.

.. list-table::
   :header-rows: 1

   * - Class
     - Endpoints
     - Below 0
     - Worst before (ps)
     - Buffers
   * - Input ports ``rx_data``, ``rx_valid``
     - 513
     - 513
     - -65.2
     - 3,006
   * - Input ports ``map_data``, ``map_valid``
     - 516
     - 515
     - -62.9
     - 2,772
   * - Register to regfile input (50 ps hold in its view)
     - 564
     - 216
     - -17.2
     - 937
   * - Scan hop across clock regions
     - 365
     - 140
     - -16.9
     - 538
   * - Input ports ``apb_*``
     - 49
     - 47
     - -55.6
     - 237
   * - Scan hop within one region, another leaf buffer
     - 249
     - 6
     - -7.7
     - 207
   * - ``scan_in`` to the first SI pin
     - 8
     - 7
     - -64.6
     - 32
   * - Register to register
     - 20
     - 0
     - +5.7
     - 18

The port classes (78% of the buffers) come from the budget: the minimum
input delay of 0 counts from the reference pin's early arrival, against the
capture register's late one, and their registers arrive at 328 to 345 ps
against a mean of 338.9 ps, so they are not clocked late. The scan hops
across regions come from the design: chains stitched by location cross
between regions 447 times, and two branches that share only the trunk down
to ``clock_split`` differ by 12.8 ps at FF. Stitching each region on its own
would save most of those 538 buffers; the scan stitch was not changed.

Sign-off groups on R4
---------------------

``signoff run --only slack,electrical,parasitics`` on R4's first final
database passed slack (setup +5.2 ps, hold +9.7 ps) and parasitics, and
failed electrical::

    fail slew/func/SS: 7 pins over; worst place6568/A 0.3494 ns (at most 0.32), place6645/A 0.3436 ns (at most 0.32)

The flow's own extraction shows the same seven pins, on routed high-fanout
nets that global route's repair had left inside its 20 ps margin. The hold
ECO stage now runs ``repair_design`` when any pin is over the limit (four
cells resized, one buffer added, then no pin over), and on the database it
gave ``signoff run`` passed electrical, slack (setup +4.8 ps, hold +9.7 ps),
routing, placement, grid, clocks, sdc, constrained, exceptions, corners,
macros, structure, crossings, equiv, power (45.49 mW) and ir. Its DRC and
LVS were first run on a stale GDS and are left to the release run; the
bench groups ran in CI instead.
