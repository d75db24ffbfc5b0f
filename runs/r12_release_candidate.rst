R12 and R13: the release 1.2 flow from a clean build
=====================================================

Runs R12 and R13 are ``make signoff THREADS=8`` in a clean worktree of main,
each in a build folder of its own, as the dev runs ahead of the release run
of release 1.2. R12 started from an empty build folder at commit 594cc0f and
ran synthesis to the tree stage there; it was restarted at the stage that
each later fix touched, and its final database comes from commit a3ed392
(scan stitching onward). R13 copied R12's build folder, so it shares R12's
synthesis, placement and clock tree, and ran from the global route stage at
commit e347d26.

Global route stage: the stops without a message
-----------------------------------------------

In the last working session five trials of the global route stage on run
R11's tree database had ended without a message at different steps. The
stage's output goes to a log that OpenROAD buffers, so a crash loses the
last lines; the crash itself is printed on standard output, which the flow
discards. R12's first starts showed it:

- With the output port buffers made in the database after the global route
  (commit 594cc0f), ``repair_design`` stopped on a segmentation fault in
  ``makeBufferedNetGroute`` / ``getPinGridPositions``: the router did not know
  the new nets. Made inside an incremental route (9e6f570), the port's move
  to a new net was followed by ``ORD-2018 Pin is not ITerm or BTerm or
  modITerm`` in the timer. With the cell pins moved instead of the port
  (54f9286), and with the port buffers made under placement parasitics and a
  new global route (a5f44c2), the parasitics estimate stopped
  (``EST-0104 inconsistent parasitics state``). With ``insert_buffer`` for
  both kinds (58b7e3a, adf217e) the stage stopped again on ``ORD-2018``.
- A harness that loads a database saved just before the port buffers, with
  standard output unbuffered and a marker before each command, found the
  cause of the ``ORD-2018`` stops: they come at the stage's shift-mode hold
  repair (commit f0016e0), at the ``read_sdc`` of the shift constraints over
  func's in the same session, while the port budgets' reference pin is
  searched (``ArrivalVisitor::enqueueRefPinInputDelays``). The trims' reading
  of both modes (``mode_hold_slacks``) switched modes in the same way. Read
  over func's, the shift constraints would also have kept func's exceptions,
  among them the false hold paths between the clocks that the repair was
  meant to see, and func would have kept shift's case analysis afterwards.
- Fixes: the scan stitching stage now ends each chain on its port buffer,
  before any timing or routing state exists (8911f60), and the global route
  stage buffers inputs only, by ``insert_buffer -net`` as in R11, and stops on
  a bare output. No session reads a second mode (a3ed392): the trims read
  func only, and the hold ECO mends the shift endpoints within 12 ps at FF
  that ``flow/scripts/shift_hold_endpoints.tcl`` lists in a session of its
  own. On R11's clock ECO database that listing gives the four
  ``u_control.access_data`` pins at -8.8 to -4.4 ps among 59 endpoints.

R12
---

Stage times (s): global route 399, detailed route 1,961, clock ECO 608 and
31, hold ECO 653, final 73. Detailed routing ended with 0 violations. The
global route stage added 6 input port buffers, took out 39 hold buffers and
made 437 smaller, and ended at +22.6 ps of setup and +15.0 ps of hold.
The hold ECO listed 72 shift endpoints within 12 ps and mended 76 endpoints
with 152 BUFx2.

``signoff run --release`` on R12's final database (run in a folder of its
own, since ``--release`` and ``--record`` are refused together)::

    FAIL  rebuilt      1 of 6 items passed
    FAIL  slack        38 of 39 items passed
          fail hold/shift/FF: -0.003449 ns (at least 0),
          u_apb_slave.request_wdata[9]$_DFF_P_/QN to u_control.access_data[9]$_DFF_P_/D;
          3 of 11031 endpoints miss, by 0.00908 ns in all
    FAIL  record       15 of 18 items passed
    SIGNOFF FAIL pif (not signed off): 27 passed; failed: slack, rebuilt, record;
    not applicable: frozen, antenna, levels, faults

Every other check passed, electrical among them (the scan_out port buffers
of R11's failure are in place). ``rebuilt`` and ``record`` fail because
``release/`` and ``runs/signoff.csv`` still hold release 1.1's views and
figures. The own checks passed except the clock check::

    clock_regions: FAIL func slow ungated at 371.0 ps, over 350 (u_control.access_data[11]$_DFF_P_/CLK)
    clock_regions: FAIL shift slow ungated at 371.0 ps, over 350 (u_control.access_data[11]$_DFF_P_/CLK)

Both failures have one cause. The copy gate's 47 flops are split into two
branches, and the far one (24 flops, the ``access_data`` register by the APB
slave) is fed through a repeater. At the tree stage the branch lay at 288.6
to 343.5 ps with one BUFx3 in its chain; after routing it lay at 314.0 to
371.0 ps. The routed feed from the repeater (98.1, 91.3 um) to the chain
(124.9, 98.6 um) runs up M5 to the core's north edge, along M4 at
y = 130.0 um and down M5 again, about 95 um for a 34 um hop, around the
table macros. The clock ECO could not take the branch back, since it never
takes out a chain's first cell, and the late capture clock took the shift
paths into ``access_data`` to -25.8 ps at FF before the hold ECO, whose two
BUFx2 left them at -3.4 ps. The global route stage allowed clock wires on
M4 to M7; the tree's wire estimate is M5. R13 routes clock nets on M5 to M7
(e347d26).

R12's other figures, for comparison with R9 (release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - R9
     - R12
     - Source
   * - Setup at SS, ``func``
     - +42.2 ps
     - +34.0 ps
     - sign-off
   * - Hold at FF, ``func``; ``shift``
     - +11.2 ps; +11.2 ps
     - +7.2 ps; -3.4 ps
     - sign-off
   * - Placed cells; standard-cell area
     - 44,137; 5,495.9 um2
     - 39,476; 5,141.6 um2
     - sign-off
   * - Hold cells
     - 8,626 BUFx2
     - 1,004 HB4xp67, 1,223 HB2xp67, 1,559 HB1xp67, 33 BUFx2 from repair,
       152 BUFx2 from the hold ECO
     - final netlist
   * - Power on the workload (TT); standard cells
     - 45.31 mW; 13.31 mW
     - 43.07 mW; 11.07 mW
     - sign-off
   * - Standard-cell power at SS: full load, 300G, idle
     - 31.08, 20.01, 4.72 mW (15.2%)
     - 28.51, 18.16, 4.45 mW (15.6%)
     - ``scripts/idle_power.py``
   * - Static IR drop, VDD; VSS
     - 0.86% (6.04 mV); 0.81% (5.69 mV)
     - 0.60% (4.23 mV); 0.83% (5.79 mV)
     - sign-off
   * - Skew, clock check at SS and FF
     - 17.6, 33.2 ps
     - 40.3, 35.2 ps
     - ``scripts/clock_regions.tcl``

R13
---

R13 ran from the global route stage of R12's build folder (copied) at
commit e347d26, with clock nets routed on M5 to M7, then the whole of
``make signoff THREADS=8 SIGNOFF_FLAGS=--release``. Stage times (s): global
route 811, detailed route 1,820, clock ECO 550 and 30, hold ECO 664, final
65. The global route stage ended at +17.8 ps of setup and +15.0 ps of hold
with no overflow (6 input port buffers, 18 hold buffers taken out, 367 made
smaller), and detailed routing with 0 violations. The clock ECO changed 27
branches; after it every branch lay between 283.2 and 346.9 ps, the copy
gate's far branch at 287.6 to 342.6 ps. The hold ECO listed 82 shift
endpoints within 12 ps (``u_control.access_data[9]`` worst, at -2.6 ps),
took out 2 hold buffers, mended 83 endpoints with 166 BUFx2, and ended at
+36.7 ps of setup and +11.8 ps of hold on the flow's extraction.

The tool's summary lines::

    PASS  lock         3 of 3 items passed, 0 s
    FAIL  rebuilt      0 of 6 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  crossings    7 of 7 items passed, 34 s
    PASS  design       14 of 14 items passed, 39 s
    PASS  equiv        6 of 6 items passed, 62 s
    PASS  parasitics   3 of 3 items passed, 82 s
    PASS  slack        39 of 39 items passed, 82 s
    PASS  electrical   13 of 13 items passed, 82 s
    PASS  corners      11 of 11 items passed, 82 s
    PASS  lvs          7 of 7 items passed, 89 s
    PASS  macros       15 of 15 items passed, 280 s
    PASS  clocks       13 of 13 items passed, 321 s
    PASS  constrained  19 of 19 items passed, 321 s
    PASS  exceptions   3 of 3 items passed, 321 s
    PASS  sdc          21 of 21 items passed, 324 s
    PASS  routing      5 of 5 items passed, 547 s
    PASS  coverage     3 of 3 items passed, 588 s
    PASS  bench        15 of 15 items passed, 595 s
    PASS  power        4 of 4 items passed, 608 s
    PASS  gatesim      22 of 22 items passed, 623 s
    PASS  drc          3 of 3 items passed, 628 s
    PASS  ir           2 of 2 items passed, 662 s
    PASS  rtl          6 of 6 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 685 s
    PASS  goals        7 of 7 items passed, 0 s
    FAIL  record       15 of 18 items passed, 0 s
          fail cell_area_um2: 5140, recorded as 5495.9 (within 110)
          fail power_mw: 43.116, recorded as 45.313 (within 0.906)
          fail wire_length_um: 4.4386e+05, recorded as 4.7331e+05 (within 9.47e+03)
    SIGNOFF FAIL pif (not signed off): 28 passed; failed: rebuilt, record;
    not applicable: frozen, antenna, levels, faults

The two failures are the ones a dev run must show: ``release/`` held release
1.1's views and ``runs/signoff.csv`` its figures. R13's views are now in
``release/``, and ``runs/signoff.csv`` holds the figures of a
``signoff run --record`` on R13's final database. The release run of 1.2 has
not been made: it must build these views again and give these figures.

The own checks::

    clock_regions: PASS func slow
    clock_regions: PASS func fast
    clock_regions: PASS shift slow
    clock_regions: PASS shift fast
    PASS gated_share 94.9% is at least 85%
    PASS slvt_share 0.0% is at most 25%
    standard-cell power 18.193 mW in the 300G setting, 63.7% of full load
    PASS idle_power 15.6% is at most 18%
    xcheck: PASS
    passthrough_structure: PASS
    SCAN SHIFT PASS: 8 chains of 630 to 631 flops, 1326 shift cycles
    probe_shares: PASS 4 cases
    PASS views: LEF, netlist, 2 models and 2 constraint sets agree
    7 passed in 100.95s (0:01:40)

Worst paths
~~~~~~~~~~~

``make worst-paths`` (``scripts/worst_paths.tcl``): OpenSTA sessions of one
corner each on the final database, with sign-off's Liberty releases and its
extracted SPEF of that corner. Setup at SS in ``func`` (ps)::

    u_control.g_lane[1].outstanding[5]$_SDFF_PP0_/D          36.9
    u_lane0.head_update.window_symbols[261]$_DFFE_PP_/D      42.1
    u_lane1.buffer.bank_b_x.regfile/ren_in                   45.6
    u_lane0.head_update.window_symbols[263]$_DFFE_PP_/D      46.0
    u_lane1.buffer.bank_b_y.regfile/ren_in                   46.4

Hold at FF in ``func`` (ps)::

    u_training_table.u_ram/wd_in[32]                         11.8
    u_lane1.buffer.bank_b_y.regfile/wdata_in[20]             11.8
    u_training_table.u_ram/addr_in[3]                        12.0
    u_training_table.u_ram/wd_in[21]                         12.1
    u_lane1.buffer.bank_b_y.regfile/wdata_in[15]             12.2

Hold at FF in ``shift``, group ``test_clk`` (ps); sign-off reads +11.8 ps
for ``shift`` at FF::

    u_passthrough_east.data_out[63]$_DFF_P_/SI               13.1
    u_scheduler.sched[60]$_SDFF_PP0_/SI                      14.6
    u_passthrough_east.data_out[188]$_DFF_P_/SI              14.9
    u_passthrough_east.data_out[446]$_DFF_P_/SI              15.6
    u_scheduler.cycle[1]$_SDFF_PP0_/SI                       15.6

The worst setup path is R9's: the mapper's valid bit into lane 1's credit
count, 5.3 ps less than R9's +42.2 ps. The data arrives at 1,077.9 ps
(R9 1,078.1; the reference register's clock at 339.6 against 340.8 ps), and
the capture flop's clock at 1,176.5 ps against R9's 1,181.6, so the ungated
north branch, centred by the tree stage's chain, came 5.1 ps earlier; the
setup time is 0.4 ps longer. Stage by stage (ps, SS, 5% derates)::

    Fanout    Cap   Slew  Delay   Time   Description
         1    2.6   19.9    6.0    6.0 ^ core_clk (in)
         1    6.1   11.7   23.8   29.8 ^ clock_root/Y (BUFx16f_ASAP7_75t_L)
         4   37.5   41.1   33.9   63.7 ^ clock_split/Y (BUFx16f_ASAP7_75t_L)
         1    2.3   19.1   41.4  105.1 ^ u_lane1_gate.u_icg/GCLK (ICGx2_ASAP7_75t_L)
        20   66.6   67.3   35.4  140.5 ^ clock_lane1/Y (BUFx16f_ASAP7_75t_L)
         1   10.7   19.7   56.7  197.2 ^ clock_lane1_inner_north_1_repeater/Y (BUFx16f_ASAP7_75t_L)
         1    0.7    9.2   28.4  225.6 ^ clock_delay_36_1/Y (BUFx3_ASAP7_75t_L)
         1    0.7    8.5   17.4  243.0 ^ clock_delay_36_2/Y (BUFx3_ASAP7_75t_L)
         1    2.5   13.7   23.9  267.0 ^ clock_delay_36_3/Y (BUFx5_ASAP7_75t_L)
         1    2.4    9.1   21.1  288.1 ^ clock_lane1_inner_north_1/Y (BUFx16f_ASAP7_75t_L)
         4   10.4   16.3   22.0  310.1 ^ clkbuf_0_clock_lane1_inner_north_1_net/Y (BUFx16f_ASAP7_75t_L)
        12    7.1   13.0   27.7  337.7 ^ clkbuf_2_1__f_clock_lane1_inner_north_1_net/Y (BUFx16f_ASAP7_75t_L)
                   14.0    1.9  339.6 ^ u_lane1.crossbar.symbols[220]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                         400.0  739.6 v input external delay
         1    0.7   15.2    1.5  741.1 v map_valid[1] (in)
         4    2.8   20.3   44.9  786.0 v port_buffer_map_valid_1_11097/Y (BUFx4_ASAP7_75t_R)
         2    1.1   21.8   19.6  805.6 ^ _38733_/Y (INVx1_ASAP7_75t_R)
         4    3.6   39.3   53.7  859.3 ^ _38739_/Y (OA211x2_ASAP7_75t_R)
         2    1.9   28.8   26.6  885.9 v _38740_/Y (NAND2x1_ASAP7_75t_R)
         2    1.9   36.8   73.9  959.8 v _38741_/Y (OR4x1_ASAP7_75t_R)
         1    1.2   17.0   37.2  996.9 v _38742_/Y (OA21x2_ASAP7_75t_R)
         1    0.6   15.8   51.4 1048.3 ^ _38743_/Y (XOR2x2_ASAP7_75t_R)
         1    0.6   13.1   29.5 1077.9 ^ _38744_/Y (AND2x2_ASAP7_75t_R)
                   13.1    0.0 1077.9 ^ u_control.g_lane[1].outstanding[5]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_R)
                               1077.9   data arrival time
                         888.9  888.9   clock core_clk (rise edge)
         1    2.0   17.8    4.2  893.1 ^ core_clk (in)
         1    5.5   11.3   20.8  913.9 ^ clock_root/Y (BUFx16f_ASAP7_75t_L)
         4   34.8   38.6   29.4  943.3 ^ clock_split/Y (BUFx16f_ASAP7_75t_L)
        24   69.0   70.1   43.3  986.6 ^ clock_tap_ungated/Y (BUFx16f_ASAP7_75t_L)
         1    0.5   11.3   33.9 1020.5 ^ clock_delay_65_1/Y (BUFx3_ASAP7_75t_L)
           (four more delay cells, BUFx3, BUFx5 and BUFx4)
         1    1.9   13.3   18.6 1111.4 ^ clock_delay_65_6/Y (BUFx3_ASAP7_75t_L)
         1    1.7    8.6   18.8 1130.2 ^ clock_ungated_north_5/Y (BUFx16f_ASAP7_75t_L)
         8   15.8   20.8   22.0 1152.1 ^ clkbuf_0_clock_ungated_north_5_net/Y (BUFx16f_ASAP7_75t_L)
        10    5.1   11.3   23.2 1175.4 ^ clkbuf_3_6__f_clock_ungated_north_5_net/Y (BUFx16f_ASAP7_75t_L)
                   11.8    1.1 1176.5 ^ u_control.g_lane[1].outstanding[5]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
                         -25.0 1151.5   clock uncertainty
                         -36.7 1114.8   library setup time
                               1114.8   data required time
                                 36.9   slack (MET)

Hold buffers by class
~~~~~~~~~~~~~~~~~~~~~

``make hold-classes`` on R13's final database, in ``func`` at FF, with the
power from the same activity as the README's power figures (every file
annotates 140,518 of 140,518 pins), beside R9's from
``runs/r10_hold_recovery.rst``. R13's 3,750 hold cells are 993 HB4xp67,
1,299 HB2xp67, 1,247 HB1xp67 and 45 BUFx2 from the repairs, and 166 BUFx2
from the hold ECO; R9's 8,626 were all BUFx2. A buffer that serves two
classes counts half in each. The four endpoints with no hold path in
``func`` are ``u_control.access_data`` pins, mended for ``shift`` only.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers, R9 / R13
     - Median hold at FF (ps), R9 / R13
     - Area (um2), R9 / R13
     - Full load, SS (uW), R9 / R13
   * - ``rx_data``, ``rx_valid``
     - 3,054 / 1,096
     - 36.5 / 31.3
     - 222.6 / 93.7
     - 1,225.6 / 266.6
   * - ``map_data``, ``map_valid``
     - 2,660 / 970
     - 25.7 / 20.5
     - 193.9 / 79.7
     - 869.3 / 330.7
   * - ``apb_*`` and other inputs
     - 273 / 105
     - 29.1, 29.4 / 25.9, 31.2
     - 19.9 / 8.5
     - 0.6 / 0.1
   * - Register to regfile
     - 566 / 642
     - 23.5 / 21.6
     - 41.3 / 41.3
     - 176.1 / 168.0
   * - Register to table
     - 888 / 523.5
     - 34.6 / 24.2
     - 64.8 / 35.1
     - 13.3 / 7.0
   * - Scan hop across clock regions (R9) and other register to register
     - 599 + 586 / 405.5
     - 24.8, 34.4 / 23.6
     - 86.4 / 25.3
     - 217.0 / 46.8
   * - No hold path in ``func``
     - 0 / 8
     - - / -
     - 0 / 0.6
     - 0 / 0.0
   * - All hold buffers
     - 8,626 / 3,750
     -
     - 628.8 (11.4%) / 284.2 (5.5%)
     - 2,501.9 (8.1%) / 819.2 (2.9%)

On the workload (TT) the hold buffers draw 818.9 uW (R9 2,830.6) and idle
14.0 uW (R9 43.8). The area is 45.2% of R9's, against the target of at most
half. Register to regfile is the one class that did not shrink: its paths
keep the macros' 50 ps hold time, which section 1 of the change found to be
the cause, and the staging and launching flops' clocks stay inside the
window as before.

Power
~~~~~

Standard-cell power (mW). Full load, 300G and idle from
``scripts/idle_power.py`` at SS on the locked power bench; the workload from
sign-off's power check at TT.

.. list-table::
   :header-rows: 1

   * - Workload
     - R9 (release 1.1)
     - R13
   * - Full load, SS
     - 31.08
     - 28.57 (target at most 29.83)
   * - Workload, TT (block total)
     - 13.31 (45.31)
     - 11.11 (43.12)
   * - 300G setting, SS
     - 20.01 (64.4% of full load)
     - 18.19 (63.7%)
   * - Idle, SS
     - 4.72 (15.2%)
     - 4.46 (15.6%)

Insertion window per cluster
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock check at SS gives every branch's window in
``doc/clock_table.inc`` (regenerated from R13's report). Room is the
distance from the nearer end of the 280 to 350 ps window.

.. list-table::
   :header-rows: 1

   * - Clusters at SS
     - Early (ps)
     - Late (ps)
     - Least room (ps)
   * - Every ``core_clk`` branch, ``func`` (93) and ``shift`` (96)
     - from 283.2
     - to 346.9
     - 3.1 (``clock_lane1_inner_north_2``); 7 of 93 branches keep 10 ps in ``func``, 9 of 96 in ``shift``
   * - Table staging words ``u_tables.g_stage[0]`` to ``[7]``
     - 284.1 to 286.2
     - 334.6 to 337.0
     - 4.1 to 6.2
   * - Copy gate's far branch (R12's failure)
     - 287.6
     - 342.7
     - 7.3
   * - ``pclk`` (``shift``)
     - 288.8
     - 335.7
     - 8.8

Every cluster ending 10 ps inside the window stays missed (R11: staging
words 5.8 to 8.3 ps). Skew in the clock check is 15.1 ps at SS and 26.5 ps
at FF.

Layout
~~~~~~

``runs/r13_supply.png`` (``make supply-image``): the 24 M7 supply straps and
the routed trunk of both clocks on R13's final database.

The GDS and the SPEF files are build outputs and are not committed:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/6_final.gds``
     - 69,154,760
     - ``d656750dc35fe849a13e63932cbb596ceb1614942598de87f209e045ba4d6e2c``
   * - ``build/flow/6_final.spef``
     - 77,361,053
     - ``d7e1764b2624a05325be9f4940587c0c63a6eb6ef961eb4a8881fa243b380b1f``
   * - ``build/flow/views/pif_slow.spef``
     - 77,361,053
     - ``8e0fbb202730ddb527e9b0676149a4f2b50a7ebf963f661fea9a06d48480adc6``
   * - ``build/flow/views/pif_fast.spef``
     - 77,361,053
     - ``4e64408a88a73ae5a8b86e40f0ccdebefb510a9563015f9b68e17cfef31e1a9e``
