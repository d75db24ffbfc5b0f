R1 clock tree on complete parasitics
====================================

Run R1's insertion delay of 215.8 to 299.3 ps at SS was measured on the flow's
own SPEF, in which 219 clock nets (the delay chains and trunk nets, named like
their buffers) had no parasitics. We measured it again with
``scripts/clock_regions.tcl`` on the renamed copy of R1's final database and
the parasitics that ``signoff`` extracted from it (``TT.spef``, the kit has one
set of extraction rules), in ``func`` at SS:

.. code-block:: text

     region    sinks   min ps   max ps  gate ps
     lane0      1647    280.8    358.6     76.7
     lane1      1647    286.3    360.3     76.2
     tables        2    291.2    332.1     72.4
     ungated    1680    283.1    367.2        -
     skew 38.7 ps over all regions and macros (late arrivals, limit 80)

So the tree is not 60 ps fast, as the R1 record said. Most branches sit inside
the window, and four are late. Per branch, the routed arrivals were set against
the M5 estimate that the tree stage balanced on (same database, late
arrivals at the branch's sinks and at its root buffer's input):

.. list-table::
   :header-rows: 1

   * - Branch
     - Latest arrival, estimate (ps)
     - Latest arrival, extracted (ps)
     - Feed net, estimated and routed length (um)
   * - ``clock_ungated_west``
     - 341.9
     - 367.2
     - 54.4 and 108.4 (repeater output)
   * - ``clock_lane0_outer_north``
     - 340.6
     - 358.6
     - 41.8 and 73.9 (repeater output)
   * - ``clock_lane1_outer_north``
     - 342.3
     - 360.3
     - 40.7 and 72.8 (repeater output)
   * - ``clock_lane1_inner_south``
     - 343.9
     - 355.3
     - lane net shared with the others
   * - ``clock_ungated_east``
     - 342.2
     - 338.0
     - 55.5 and 55.5 (repeater output)

The other branches moved by -6 to +6 ps. The cause is the route of the long
repeater nets, which go round the macros at up to twice their estimated
length. Each branch is also 52 to 63 ps wide from its earliest early to its
latest late arrival (5% derates and the min/max delay tables), which leaves
7 to 18 ps of the 70 ps window for estimate error.

A balance on the global routes was tried on the next database (a stage step
that rebuilt each branch's delay chain from ``estimate_parasitics
-global_routing``). Its first round asked for -21 to +8 ps; after one round of
changes the worst branch was 26.5 ps off, worse than before, since a changed
chain reroutes the nets around it. The step did not converge and is not part
of the flow. A better cure is to keep the long feed nets off the macros' edges
(repeaters placed on the straight path over the macros on M5 to M7) or to
split the widest branches, and this is open.
