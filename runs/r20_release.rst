R20: release 1.3
================

Run R20 is the release run of release 1.3: one
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
commit 447637c, with an empty build folder, an empty HOME and the locked
limits and bench beside the checkout. It rebuilt every stage from synthesis
to GDS, both clock latency ECO passes and the hold ECO, wrote the views, ran
``signoff run --release`` in full and every own check. It ended 157 minutes
after it was started, with no error line from make (the exit status itself
was not written to the log). A CI run (``.ci/run`` on another clean clone of
the same commit) ran beside it for 22 minutes, so its stage times are longer
than release 1.2's. The commits after 447637c change only the README, the
documents in ``doc/``, ``release/README.md`` and the run records, which no
stage or check reads, so a clean checkout of the latest commit builds the
same.

The testbench
-------------

The sign-off of dev run R19 stayed open on two gate-level runs. The bench's
``apb_wait_bound`` assertion counted every cycle of an access phase, so the
pilot write that ``+test=core_reset`` holds through both resets failed it::

    BENCH ERROR cycle 30130: assertion: apb_pready low for more than 31 cycles of an access phase

The Interface (section APB reset) counts the 31 cycles from the slave's first
edge out of reset, and the bench's own check of the response already did.
The locked bench now starts the count of an access phase that begins in APB
reset at the fourth ``pclk`` edge after ``presetn`` rises, and nothing else in
it changed. Commit 447637c copies it into ``tb/`` and removes the two listed
rows, which leaves no pending list.

With it, R20's ``gatesim`` passes all 22 items, ``+test=core_reset`` on both
netlists from seeds 1 to 3 and from all ones among them. The bench still
catches the fault that commit 64efbd3 mends. ``signoff run --only bench`` with
the new bench on the RTL of commit c3b5b6c fails ``+test=core_reset`` with
18 errors, the first of them::

    BENCH ERROR cycle 12789: register 0x000 reads 0x00000000, expected 0x50494601 (mask 0xffffffff)

and R20's ``bench`` passes all 15 items on the current RTL.

What R20 rebuilt
----------------

R20 built the layout of R19, the dev run whose views are in ``release/`` and
whose figures are in ``runs/signoff.csv``. Sign-off's ``rebuilt`` found the six
views equal to the committed ones, and ``record`` found its 16 recorded
figures equal to R19's. The GDS and the three SPEF files have R19's sizes. R19's
databases were not kept, so they were not compared byte for byte. Every
figure that the README's target table and the Integration Notes give for R19
came out the same in R20, down to the global route stage's -17.2 ps before
its repair and +17.7 ps after, 347 delay cells and one far-sink buffer, and
the clock table, which ``scripts/clock_table.py`` regenerated from R20's
report with only the run's name changed.

The tool's summary lines (R20)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  placement    4 of 4 items passed, 29 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  design       14 of 14 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 83 s
    PASS  parasitics   3 of 3 items passed, 120 s
    PASS  electrical   13 of 13 items passed, 121 s
    PASS  slack        39 of 39 items passed, 123 s
    PASS  grid         7 of 7 items passed, 124 s
    PASS  corners      11 of 11 items passed, 126 s
    PASS  crossings    7 of 7 items passed, 148 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  clocks       13 of 13 items passed, 472 s
    PASS  exceptions   3 of 3 items passed, 472 s
    PASS  constrained  19 of 19 items passed, 472 s
    PASS  sdc          21 of 21 items passed, 474 s
    PASS  routing      5 of 5 items passed, 743 s
    PASS  power        4 of 4 items passed, 906 s
    PASS  bench        15 of 15 items passed, 943 s
    PASS  macros       15 of 15 items passed, 984 s
    PASS  coverage     3 of 3 items passed, 1006 s
    PASS  gatesim      22 of 22 items passed, 1032 s
    PASS  drc          3 of 3 items passed, 1048 s
    PASS  ir           2 of 2 items passed, 1058 s
    PASS  mutants      2 of 2 items passed, 1089 s
    PASS  rtl          6 of 6 items passed, 1104 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pif: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks (R20)::

    clock_regions: PASS func slow
    clock_regions: PASS func fast
    clock_regions: PASS shift slow
    clock_regions: PASS shift fast
    probe_clock_regions: PASS own-clock-regions fails the weak root copy
    PASS gated_share 94.9% is at least 85%
    PASS slvt_share 0.1% is at most 25%
    standard-cell power 18.238 mW in the 300G setting, 63.8% of full load
    PASS idle_power 15.6% is at most 18%
    xcheck: PASS
    passthrough_structure: PASS
    SCAN SHIFT PASS: 8 chains of 630 to 631 flops, 1326 shift cycles
    probe_shares: PASS 4 cases
    PASS views: LEF, netlist, 2 models and 2 constraint sets agree
    7 passed in 137.84s (0:02:17)

Stage times (s), R20: floorplan 13, taps 10, pdn 33, scan 15, global place
279, scan stitch 24, repair 25, detailed place 103, tree 259, tree repair 62,
global route 1,453, detailed route 2,842, clock ECO 962 and 50, hold ECO
893, final 86.

Hold and worst paths
--------------------

Sign-off's reports on R20's extracted parasitics and ``make worst-paths``
give the worst setup at SS in ``func`` as +37.2 ps, from ``rx_data[322]`` into
``u_passthrough_west.data_out[322]``, and the worst hold at FF as +6.8 ps in
``func`` and +7.1 ps in ``shift``, both from ``map_data[309]`` into
``u_lane1.beat[53]``. Next in ``func`` comes +10.1 ps into lane 0's regfile
``bank_b_y``. Before the hold ECO, four ``shift`` endpoints had negative
hold at FF, the worst ``u_apb_slave.apb_prdata[5]`` at -3.5 ps
(``5_3_eco.shift_hold.txt``).

``make hold-classes`` on R20's final database (``func``, FF), median hold
slack by class and the hold cells' share::

    class                                endpoints  buffers    worst   median     best
    input ports rx_data, rx_valid              513   1289.0     16.4     33.0     54.9
    input ports map_data, map_valid            514    926.0      6.8     20.5     60.6
    input ports apb_*                           47     94.0     19.8     24.8     31.6
    other input ports                            8     13.0     15.3     28.4     50.9
    register to regfile input                  531    754.0     10.1     22.3     81.1
    register to table input                    279    490.0     12.1     21.2     41.9
    other register to register                 441    443.0     12.4     25.3    128.6
    no hold path                                 1      2.0        -        -        -
    total                                     2334     4011

    hold buffers' share                         -      5.8%       3.1%       7.9%       0.3%

The 4,011 hold cells take 300.3 um2 and 0.90 mW at full load. Against
release 1.2 the ``rx_data`` median rose from 31.3 to 33.0 ps and
``map_data`` stayed at 20.5 ps, with the target at about 20 ps.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R15, 7271aeb)
     - Release 1.3 (R20, 447637c)
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +36.9, +4,660.0
     - +37.2, +4,633.1
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +11.8, +11.8
     - +6.8, +7.1
   * - Insertion at SS, ``core_clk``; ``pclk`` (ps)
     - 283.2 to 346.9; 288.8 to 335.7
     - 283.5 to 349.4; 290.8 to 342.2
   * - Least room of a cluster in the window (target 10 ps)
     - 3.1 ps
     - 0.6 ps (``clock_lane0_inner_middle``, 65.2 ps wide)
   * - Skew, clock check at SS and FF; sign-off (ps)
     - 15.1, 26.5; 45.4
     - 18.8, 33.4; 46.6
   * - Regional gate clock pins at SS (ps)
     - 77.5
     - 79.1
   * - Median hold at FF, ``rx_data``; ``map_data`` (ps, target about 20)
     - 31.3; 20.5
     - 33.0; 20.5
   * - Hold cells; their area
     - 3,750; 284.2 um2
     - 4,011; 300.3 um2
   * - Static IR drop, VDD; VSS
     - 0.60%; 0.81%
     - 0.85% (5.96 mV, at the ungated clock tap); 0.64% (4.47 mV)
   * - Power on the workload, block (mW)
     - 43.12
     - 43.36
   * - Standard-cell power at SS: full load, 300G, idle (mW)
     - 28.57, 18.19, 4.46
     - 28.58, 18.24, 4.45
   * - Cells, instances with taps; standard-cell area
     - 39,301, 43,311; 5,140.0 um2
     - 39,281, 43,291; 5,153.1 um2
   * - DRC stock-rule markers (40 of 196 windows); router violations
     - 14,244; 0
     - 14,115; 0
   * - Coverage, lines and branches; mutants caught
     - 99.3%, 98.0% (as recorded then); 29 of 30, 20 of 20
     - 99.3%, 97.9% (191 of 195); 29 of 30, 20 of 20
   * - Gate-level simulation
     - 22 of 22
     - 22 of 22

The GDS and SPEF files of R20 are build outputs and are not committed. Their
sizes equal R19's, and their checksums differ from R19's, since each file
carries the date it was written.

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/6_final.gds``
     - 69,141,636
     - ``89465c9e2fff2f6232c9e550621f4db4e939a594586a4251ad27218696c9654e``
   * - ``build/flow/6_final.spef``
     - 77,368,261
     - ``5e61e79805c99721fcc987f8aea0eb822731a1e36ffb0487feb8f1299a6fab70``
   * - ``build/flow/views/pif_slow.spef``
     - 77,368,261
     - ``e3bde78003c0c942c58deef990c4f461a252e36569fc1766677f2c562e96b1d2``
   * - ``build/flow/views/pif_fast.spef``
     - 77,368,261
     - ``96a687751f870bb967a882d1f2ae87ebecbd7235a46f094947920513a380de5d``

``runs/r20_supply.png`` (``make supply-image`` on R20's final database) shows
the M7 supply straps and the routed trunk of both clocks.

Not run or not checked
----------------------

- R19's databases and GDS were gone when R20 ended, so R20's were not
  compared with them record by record; the views, the recorded figures and
  the figures above were.
- The exit status of ``make signoff`` was not written to the log. Make
  printed no error line, and every check printed its PASS line.
- The flow has no ECO script or metal patch that this layout no longer
  runs: both clock ECO additions and the hold ECO's shift mends act on R20.
