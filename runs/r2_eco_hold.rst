R2 hold ECO, second try
=======================

The hold ECO stage (``flow/scripts/eco_hold.tcl``, as changed below and
before its routing steps moved unchanged to ``flow/scripts/eco_route.tcl``)
was run on a copy of run R2's routed
database and SPEF, at three threads in ``func``. It found 19 endpoints within
2 ps of missing hold at FF (the ``map_data`` input registers
``u_lane0/1.beat[*]/D``, worst -3.8 ps) and put two BUFx2 in front of each.

The first try on the same database (commit 381f4ab) stopped after 46 minutes
with 230 violations. 222 of them were M1 and M2 spacing between the clock
tree's root nets and the rails, all over the die, and only 8 lay at the new
cells. The root nets carry the tree's rule of double spacing (36 nm), and
their pin vias stand 18 to 27 nm from the rails. The first route accepted
that, since the deck asks for 18 nm, but a router that reads the wires back
checks them against the rule. The repair around one such marker ended in
DRT-1231 on a neighbouring flop's SI pin, and the retry in the same session
went on from the router's half torn-up copy (14,214 violations in its 0th
iteration) and settled at 230 again::

    [INFO DRT-0199]   Number of violations = 270.      (0th iteration)
    srcs: net:clknet_0_clock_lane1_outer_north_net net:VDD
    [ERROR DRT-1231] Pin u_lane1.head_update.window_symbols\[327\]$_DFFE_PP_/SI does not have access point

The stage now takes the rule off the clock nets for the ECO route and puts it
back before saving (none of those nets is routed again), keeps two sites free
beside each new cell, bounds the route at 20 iterations, and does not retry
in the same session::

    [INFO DRT-0199]   Number of violations = 36.   (0th iteration)
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - Figure
     - First try
     - Second try
   * - Router violations
     - 230, stopped
     - 0
   * - Setup WNS at SS, flow's extraction (ps)
     - +1.1 (before the ECO)
     - +1.1
   * - Hold WNS at FF, flow's extraction (ps)
     - -3.8 (before the ECO)
     - +2.6
   * - Hold at the 19 mended endpoints (ps)
     - -3.8 to +2.0
     - +19.9 to +30.2
   * - Cells without taps and fill
     - 43,377
     - 43,415
   * - Stage time
     - 46 min, failed
     - 28.6 min at 3 threads (detailed route 20.9 min)

The two BUFx2 and their wires cost 56 to 73 ps of setup at SS here, more than
the 40 ps the stage assumed, so an endpoint now needs 80 ps of setup slack to
be mended. ``signoff run`` was not run on this database. In ``shift`` the
flow reads hold +13.0 ps at FF before and after the ECO, where sign-off read
R2 at -4.35 ps; that difference was not traced.
