R5 release 1.0
==============

Run R5 is one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` from a clean
checkout of commit 0baf0ad, with an empty build folder and an empty HOME. It
rebuilt every stage from synthesis to GDS, both clock latency ECO passes and
the hold ECO, wrote the views, ran ``signoff run`` in full and every own
check, and exited 0 after 7,441 s (124.0 minutes). Every stage up to detailed
routing gave the same figures as run R4's working folder.

The tool's summary lines::

    PASS  slack        39 of 39 items passed, 102 s
    PASS  electrical   13 of 13 items passed, 102 s
    PASS  drc          3 of 3 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 913 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pif: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks::

    clock_regions: PASS func slow
    clock_regions: PASS func fast
    clock_regions: PASS shift slow
    clock_regions: PASS shift fast
    PASS gated_share 94.9% is at least 85%
    PASS slvt_share 0.0% is at most 25%
    PASS idle_power 15.1% is at most 18%
    xcheck: PASS
    passthrough_structure: PASS
    SCAN SHIFT PASS: 8 chains of 630 to 631 flops, 1326 shift cycles
    probe_shares: PASS 4 cases
    PASS views: LEF, netlist, 2 models and 2 constraint sets agree
    5 passed in 104.96s (0:01:44)

Stage times (s): floorplan 10, taps 8, pdn 25, scan 10, global place 158,
scan stitch 19, repair 23, detailed place 123, tree 300, tree repair 73,
global route 345, detailed route 2,760, clock ECO 780 and 43, hold ECO 843,
final 89. The clock ECO changed 24 branches in its first pass and none in
its second. The hold ECO stage found no hold endpoint, mended 7 slew pins
(four cells resized, one buffer added) and one setup endpoint (two Vt swaps),
and routed 6 nets again.

.. list-table::
   :header-rows: 1

   * - Figure
     - R3 (381f4ab)
     - R5 (0baf0ad)
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +17.5, +4,805
     - +4.8, +4,790.7
   * - Hold at FF (ps)
     - +3.7
     - +9.7
   * - Insertion at SS (ps)
     - 284.1 to 374.3, missed
     - 283.1 to 348.6
   * - Skew at SS and FF, clock check (ps)
     - 43.5, 50.5
     - 21.9, 33.1
   * - Regional gate pins at SS (ps)
     - 80.3
     - 75.8
   * - Power on the workload, macros (mW)
     - 43.49, 32.0
     - 45.49, 32.0
   * - Idle standard-cell power
     - 11.1%
     - 15.1%
   * - Static IR drop
     - 0.58%
     - 0.70%
   * - Cells, taps, instances
     - 43,529, 4,010, 47,539
     - 44,070, 4,010, 48,080
   * - Cell area (um2), utilization
     - 5,382.7, 56.7%
     - 5,499.6, 57.4%
   * - DRC markers in stock rules (40 of 196 windows)
     - 15,150
     - 15,729

Setup at SS is 12.7 ps below R3's, since the lane path that detailed routing
left at -23.4 ps is mended only to +4.8 ps by the hold ECO stage's setup
repair. Hold is 6.0 ps better. The idle share rose from 11.1% to 15.1%; the
added clock buffers and delay cells, which toggle in idle too, are the likely
cause, which was not traced. Picture:
``runs/r5_final.png``. Not run: ``signoff run --release``.
