Runs
====

One row per run that reached a stage worth recording. Timing is at SS with 5%
OCV and 25 ps setup uncertainty; before the clock tree it uses ideal clocks.
Hold is at FF once the tree is built. Area is standard cells and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Instances
   * - :doc:`p1_first_placement`
     - e92b497
     - detailed placement
     - 0 (+45.7 worst; -33.3 on global-route RC)
     - 0 (-129.2 on global-route RC)
     - not run
     - 0
     - not run
     - 8,347
     - 37,534
   * - :doc:`p2_head_copies`
     - 78da2d0
     - detailed placement
     - 0 (+111.1 worst; +71.2 on global-route RC)
     - 0
     - not run
     - 0
     - not run
     - 8,423
     - 37,756
   * - :doc:`r1_first_route`
     - 6f673d3
     - GDS
     - +19.6 (extracted)
     - 0
     - -9.7 (TNS -117.9)
     - 0
     - 0 (router)
     - 9,254
     - 47,303
   * - :doc:`r1_eco_hold`
     - bddf681
     - hold ECO, stopped in detailed route
     - +19.6
     - 0
     - -9.7 (unchanged)
     - 0
     - 196 (stopped)
     - 9,254
     - 47,303
   * - :doc:`r2_flow_fixes`
     - af1c984
     - GDS
     - +1.1 (flow's extraction)
     - 0
     - +5.7 (flow's extraction)
     - 0
     - 0 (router)
     - 9,268
     - 47,387
   * - :doc:`r3_signoff`
     - 381f4ab
     - GDS, views, ``signoff run`` (SIGNOFF PASS, pending rows removed at 8501cea)
     - +17.5 (sign-off)
     - 0
     - +3.7 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 9,279
     - 47,539
   * - :doc:`r2_eco_hold`
     - a765fbc
     - hold ECO on R2's routed database
     - +1.1 (flow's extraction)
     - 0
     - +2.6 (flow's extraction)
     - 0
     - 0 (router)
     - 9,268
     - 47,425
   * - :doc:`r4_clock_closure`
     - 7262818
     - final database (working folder, from R3's placement)
     - +5.6 (flow's extraction)
     - 0
     - +9.7 (flow's extraction)
     - 0
     - 0 (router)
     - 9,396
     - 48,089
   * - :doc:`r5_release`
     - 0baf0ad
     - GDS, views, ``signoff run`` (SIGNOFF PASS) and every own check; release 1.0
     - +4.8 (sign-off)
     - 0
     - +9.7 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 9,396
     - 48,080
   * - :doc:`r6_m7_grid` (R6)
     - working folder between 58c2135 and 4837665 (hold ECO threshold 2 ps)
     - GDS, views, ``signoff run`` (all but ``rebuilt``, no committed views); M7 supply pins
     - +42.5 (sign-off)
     - 0
     - +7.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - not kept
     - 44,121 cells in the flow's count
   * - :doc:`r6_m7_grid` (R7)
     - 4837665 (M5 offset 1.9 um)
     - GDS, views, ``signoff run`` (``clocks`` and ``rebuilt`` fail), clock check fails in ``shift``
     - +16.2 (sign-off)
     - 0
     - +12.2 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 9,394
     - 48,137
   * - :doc:`r6_m7_grid` (R8)
     - b9584cf, from R6's hold ECO on
     - GDS, views, ``signoff run`` (all but ``rebuilt``) and every own check; views committed
     - +42.2 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 9,393
     - 48,147
   * - :doc:`r9_release`
     - b9584cf
     - GDS, views, ``signoff run --release`` (SIGNOFF PASS) and every own check; release 1.1
     - +42.2 (sign-off)
     - 0
     - +11.2 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 9,393
     - 48,147
   * - :doc:`r10_hold_recovery` (R10)
     - e550441 to 30fd6ab, working folder
     - hold ECO and final database; stopped there (hold at FF -3.2 ps, 2 slew pins over)
     - +28.0 (flow, extracted)
     - 0
     - -3.2 (flow, extracted)
     - 0
     - 0 (router)
     - not recorded
     - not recorded
   * - :doc:`r10_hold_recovery` (R11)
     - R10's folder from global route, 272ae95 to 40ff4f8
     - GDS, views, ``signoff run --release`` (FAIL: slack, electrical, rebuilt, record) and every own check (clock check FAIL)
     - +40.2 (sign-off)
     - 0
     - -8.9 in ``shift`` (sign-off)
     - 0
     - 0 (router and sign-off)
     - 9,043
     - 43,298
   * - :doc:`r12_release_candidate` (R12)
     - 594cc0f to a3ed392, clean worktree
     - GDS, views, ``signoff run --release`` (FAIL: slack, rebuilt, record) and every own check (clock check FAIL)
     - +34.0 (sign-off)
     - 0
     - -3.4 in ``shift`` (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,921
     - 43,486
   * - :doc:`r12_release_candidate` (R13)
     - e347d26, R12's folder from global route
     - GDS, views, ``signoff run --release`` (FAIL: rebuilt, record only) and every own check (all pass); release 1.2 candidate
     - +36.9 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,920
     - 43,311
   * - :doc:`r14_release` (R14)
     - 7271aeb, clean clone, empty build and HOME
     - GDS, views, ``signoff run --release`` and every own check, all passing; lock check not applicable (no locked copies beside that checkout), so not the release run
     - +36.9 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,920
     - 43,311
   * - :doc:`r14_release` (R15)
     - 7271aeb, clean clone beside the locked copies, empty build and HOME
     - release run of release 1.2: SIGNOFF PASS, every own check passes; every database equal to R13's
     - +36.9 (sign-off)
     - 0
     - +11.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,920
     - 43,311
   * - :doc:`r16_core_reset` (R16)
     - dd535b2, clean worktree, empty build and HOME
     - GDS, views, ``signoff run --release`` (FAIL: clocks, gatesim, rebuilt) and every own check (clock check FAIL)
     - +35.9 (sign-off)
     - 0
     - +3.1 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,933
     - 43,291
   * - :doc:`r16_core_reset` (R17)
     - 075a462, R16's folder from the clock ECO
     - GDS, views, ``signoff run --record`` (OPEN: gatesim, listed) and every own check (clock check FAIL, 350.0 ps)
     - +35.9 (sign-off)
     - 0
     - +7.2 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,933
     - 43,291
   * - :doc:`r16_core_reset` (R18)
     - 535153f, clean clone beside the locked copies
     - stopped in global route
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
   * - :doc:`r16_core_reset` (R19)
     - 1e41451 (as c01d13e), R16's folder from the clock ECO
     - GDS, views, ``signoff run --record`` (OPEN: gatesim, listed) and every own check
     - +37.2 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,933
     - 43,291
   * - :doc:`r20_release` (R20)
     - 447637c, clean clone beside the locked copies, empty build and HOME
     - release run of release 1.3: SIGNOFF PASS, every own check passes; views equal to R19's
     - +37.2 (sign-off)
     - 0
     - +6.8 (sign-off)
     - 0
     - 0 (router and sign-off)
     - 8,933
     - 43,291
