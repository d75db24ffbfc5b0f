R14 and R15: release 1.2
========================

Run R15 is the release run of release 1.2: one
``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean clone of
commit 7271aeb, with an empty build folder, an empty HOME and the locked
limits and bench copies beside the checkout. It rebuilt every stage from
synthesis to GDS, both clock latency ECO passes and the hold ECO, wrote the
views, ran ``signoff run --release`` in full and every own check, and exited
0 about 6,280 s (104.6 minutes) after it was started.

Run R14 was the same command on the same commit from a clone in a folder
with no locked copies beside it. It also exited 0 with every other check
passing, but sign-off's lock check was not applicable there: it found no
locked copies beside that checkout and compared nothing. So R14 is not the
release run, and R15 was made from a clone beside the locked copies.

Both runs built the databases of run R13 byte for byte: the ``.odb`` of
each stage from the floorplan to ``6_final.odb``, the final netlist, the scan
chain list, and the views (sign-off's ``rebuilt``: the six files in
``release/``, which R13 wrote, equal the rebuilt ones). One intermediate
file differs in R15: ``4_cts.odb`` (after the tree repair) has 3 bytes
changed in the record of one instance,
``u_passthrough_west.data_out[209]``; the global route database made from it
equals R13's, and so does every later one. The GDS differs from R13's only
in the date stamps of its library and structure headers (92 of 7,506,760
records, all BGNLIB and BGNSTR, by a record-by-record comparison), and the
SPEF files only in their ``*DATE`` line. Of sign-off's 94 figures, every
one equals R13's but the RTL simulation's run time, so the recorded ones
equal ``runs/signoff.csv``; the own checks' reports, ``make hold-classes``
and ``make worst-paths`` give R13's reports unchanged. A ``signoff run --record`` on
R15's final database (a run of its own, since ``--release`` and
``--record`` are refused together; SIGNOFF PASS, 29 passed) wrote
``runs/signoff.csv`` byte for byte as committed. R13's own record is in ``runs/r12_release_candidate.rst``.

The tool's summary lines (R15)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 1 s
    PASS  size         2 of 2 items passed, 17 s
    PASS  structure    7 of 7 items passed, 17 s
    PASS  placement    4 of 4 items passed, 24 s
    PASS  grid         7 of 7 items passed, 32 s
    PASS  crossings    7 of 7 items passed, 37 s
    PASS  design       14 of 14 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  lvs          7 of 7 items passed, 116 s
    PASS  parasitics   3 of 3 items passed, 123 s
    PASS  electrical   13 of 13 items passed, 123 s
    PASS  slack        39 of 39 items passed, 124 s
    PASS  corners      11 of 11 items passed, 124 s
    PASS  routing      5 of 5 items passed, 455 s
    PASS  clocks       13 of 13 items passed, 476 s
    PASS  constrained  19 of 19 items passed, 476 s
    PASS  exceptions   3 of 3 items passed, 476 s
    PASS  sdc          21 of 21 items passed, 477 s
    PASS  coverage     3 of 3 items passed, 609 s
    PASS  macros       15 of 15 items passed, 641 s
    PASS  bench        15 of 15 items passed, 645 s
    PASS  drc          3 of 3 items passed, 676 s
    PASS  gatesim      22 of 22 items passed, 681 s
    PASS  mutants      2 of 2 items passed, 720 s
    PASS  power        4 of 4 items passed, 731 s
    PASS  rtl          6 of 6 items passed, 745 s
    PASS  ir           2 of 2 items passed, 792 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS pif: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks (R15)::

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
    7 passed in 104.32s (0:01:44)

Stage times (s), R15: floorplan 10, taps 8, pdn 25, scan 9, global place
159, scan stitch 18, repair 21, detailed place 109, tree 252, tree repair
57, global route 801, detailed route 1,899, clock ECO 572 and 31, hold ECO
679, final 63. R14: floorplan 9, taps 7, pdn 23, scan 8,
global place 131, scan stitch 18, repair 19, detailed place 101, tree 216,
tree repair 56, global route 777, detailed route 1,837, clock ECO 565 and
31, hold ECO 668, final 65.

Worst paths
-----------

Sign-off's own reports on R15's extracted parasitics
(``build/signoff/pif/timing/MODE/CORNER``), endpoint and slack:

.. list-table::
   :header-rows: 1

   * - Check
     - Startpoint
     - Endpoint
     - Slack (ps)
   * - setup, SS, ``func``
     - ``map_valid[1]``
     - ``u_control.g_lane[1].outstanding[5]``
     - +36.9
   * - setup, SS, ``func``
     - ``u_lane0.head_update.window_granule[1].window_pol[1].local_passed[1]``
     - ``u_lane0.head_update.window_symbols[261]``
     - +42.1
   * - setup, SS, ``func``
     - ``u_lane1.head_update.window_granule[2].window_pol[1].local_level[0]``
     - ``u_lane1.buffer.bank_b_x.regfile`` (``ren_in``)
     - +45.6
   * - setup, SS, ``func``
     - ``u_lane0.head_update.window_granule[1].window_pol[1].local_passed[1]``
     - ``u_lane0.head_update.window_symbols[263]``
     - +46.0
   * - setup, SS, ``func``
     - ``u_lane1.head_update.window_granule[2].window_pol[1].local_level[0]``
     - ``u_lane1.buffer.bank_b_y.regfile`` (``ren_in``)
     - +46.4
   * - hold, FF, ``func``
     - ``u_tables.g_stage[1].stage_data[0]``
     - ``u_training_table.u_ram`` (``wd_in[32]``)
     - +11.8
   * - hold, FF, ``func``
     - ``u_lane1.beat[212]``
     - ``u_lane1.buffer.bank_b_y.regfile`` (``wdata_in[20]``)
     - +11.8
   * - hold, FF, ``func``
     - ``u_tables.train_address[3]``
     - ``u_training_table.u_ram`` (``addr_in[3]``)
     - +12.0
   * - hold, FF, ``func``
     - ``u_tables.g_stage[0].stage_data[21]``
     - ``u_training_table.u_ram`` (``wd_in[21]``)
     - +12.1
   * - hold, FF, ``func``
     - ``u_lane1.beat[207]``
     - ``u_lane1.buffer.bank_b_y.regfile`` (``wdata_in[15]``)
     - +12.2
   * - hold, FF, ``shift``
     - ``u_tables.g_stage[1].stage_data[0]``
     - ``u_training_table.u_ram`` (``wd_in[32]``)
     - +11.8
   * - hold, FF, ``shift``
     - ``u_lane1.beat[212]``
     - ``u_lane1.buffer.bank_b_y.regfile`` (``wdata_in[20]``)
     - +11.8
   * - hold, FF, ``shift``
     - ``map_data[343]``
     - ``u_lane1.beat[87]``
     - +11.9
   * - hold, FF, ``shift``
     - ``map_data[406]``
     - ``u_lane1.beat[150]``
     - +11.9
   * - hold, FF, ``shift``
     - ``u_tables.train_address[3]``
     - ``u_training_table.u_ram`` (``addr_in[3]``)
     - +12.0

In ``pclk`` the worst setup at SS is +4,927.2 ps and the worst hold at FF
+16.1 ps (``apb_paddr[3]``). ``make worst-paths`` gives the same five setup
and ``func`` hold endpoints. In ``shift`` it gives +13.1 ps
(``u_passthrough_east.data_out[63]/SI``) as the worst, because OpenSTA
passes no rising edge through a clock gate whose SE is held at 1, so every
endpoint behind a gate (the table, the regfiles, the lane registers) is
untimed in its ``shift`` session; sign-off times them, and its report is the
one given above.

The worst setup path is R13's and has the same delays: the mapper's valid
bit into lane 1's credit count, 5.3 ps less than release 1.1's +42.2 ps. The
data arrives at 1,077.9 ps (R9 1,078.1), and the capture flop's clock at
1,176.5 ps against R9's 1,181.6, so the ungated north branch came 5.1 ps
earlier; the setup time is 0.4 ps longer. Stage by stage (ps, SS, 5%
derates, ``make worst-paths``)::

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
---------------------

``make hold-classes`` on R15's final database, in ``func`` at FF, with the
power from the same activity as the power table below (every file annotates
140,518 of 140,518 pins), beside R9's (``runs/r10_hold_recovery.rst``).
The 3,750 hold cells are 993 HB4xp67, 1,299 HB2xp67, 1,247 HB1xp67 and 45
BUFx2 from the repairs, and 166 BUFx2 from the hold ECO; R9's 8,626 were all
BUFx2. A buffer that serves two classes counts half in each. The four
endpoints with no hold path in ``func`` are ``u_control.access_data`` pins,
mended for ``shift`` only.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers, R9 / 1.2
     - Median hold at FF (ps), R9 / 1.2
     - Area (um2), R9 / 1.2
     - Full load, SS (uW), R9 / 1.2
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
14.0 uW (R9 43.8). Their area is 45.2% of R9's, against the target of at
most half. Register to regfile is the one class that did not shrink: its
paths keep the macros' 50 ps hold time, which the measurement of R9
(``runs/r10_hold_recovery.rst``) found to be the cause.

Power
-----

Standard-cell power (mW). Full load, 300G and idle from
``scripts/idle_power.py`` at SS on the locked power bench; the workload from
sign-off's power check at TT.

.. list-table::
   :header-rows: 1

   * - Workload
     - R9 (release 1.1)
     - R15 (release 1.2)
   * - Full load, SS
     - 31.08
     - 28.57 (target at most 29.83: 31.08 less half of the hold buffers'
       2.50)
   * - Workload, TT (block total)
     - 13.31 (45.31)
     - 11.11 (43.12)
   * - 300G setting, SS
     - 20.01 (64.4% of full load)
     - 18.19 (63.7%)
   * - Idle, SS
     - 4.72 (15.2%)
     - 4.46 (15.6%, limit 18%)

Insertion window per cluster
----------------------------

The clock check at SS (``build/signoff/own/clock_regions.txt``, the same as
R13's, from which ``doc/clock_table.inc`` was generated) gives every
branch's window. Room is the distance from the nearer end of the 280 to
350 ps window.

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
   * - Copy gate's far branch
     - 287.6
     - 342.7
     - 7.3
   * - ``pclk`` (``shift``)
     - 288.8
     - 335.7
     - 8.8

Every cluster ending 10 ps inside the window stays missed and listed in the
README's open items. Skew in the clock check is 15.1 ps at SS and 26.5 ps at
FF.

Release 1.1 against 1.2
-----------------------

Every figure of the README's target table. Sign-off's figures come from each
release run's ``signoff run --release``, the rest from the own checks that
``make signoff`` runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R9, b9584cf)
     - Release 1.2 (R15, 7271aeb)
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +42.2, +4,793.0
     - +36.9, +4,660.0
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +11.2
     - +11.8
   * - Placed WNS before the first route
     - 0 (run P2)
     - 0 (worst path +96.1 ps with ideal clocks; +23.6 ps on global-route
       parasitics)
   * - Insertion at SS, ``core_clk``; ``pclk`` (ps)
     - 282.7 to 348.6; 290.1 to 335.5
     - 283.2 to 346.9; 288.8 to 335.7
   * - Skew, clock check at SS and FF (ps)
     - 17.6, 33.2
     - 15.1, 26.5
   * - Regional gate clock pins at SS (ps)
     - 82.3
     - 77.5
   * - Flops behind a clock gate
     - 94.9%
     - 94.9%
   * - SLVT share
     - 0.0% (1 cell)
     - 0.0% (0 cells)
   * - Utilization at floorplan
     - 47.96%
     - 47.96%
   * - Static IR drop, VDD; VSS (sign-off, fed along the M7 pins)
     - 0.86% (6.04 mV, lane 0's regfile); 0.81% (5.69 mV)
     - 0.60% (4.23 mV, lane 0's regfile); 0.81% (5.67 mV, at the ungated
       clock tap)
   * - Power on the workload, macros (mW)
     - 45.31, 32.0
     - 43.12, 32.0
   * - Idle standard-cell power (SS)
     - 15.2% (4.72 of 31.08 mW)
     - 15.6% (4.46 of 28.57 mW)
   * - 300G standard-cell power (SS)
     - 20.01 mW
     - 18.19 mW
   * - Four-state check, pass-through structure (513 bits), scan shift
       (8 chains of 630 to 631 flops)
     - pass
     - pass
   * - Views check; committed views equal the rebuilt ones
     - pass (6 bad copies); equal
     - pass (6 bad copies); equal
   * - DRC, LVS; stock-rule markers (40 of 196 windows)
     - clean; 15,481
     - clean; 14,244
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Coverage, lines and branches
     - 99.3%, 98.0%
     - 99.3%, 98.0%
   * - Mutants caught
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Payload, pass-through, mapper latency
     - 3,906, 2, 10
     - 3,906, 2, 10
   * - Cells, instances with taps; standard-cell area
     - 44,137, 48,147; 5,495.9 um2
     - 39,301, 43,311; 5,140.0 um2

Setup fell by 5.3 ps on the same worst path, within the target of at least
+30 ps; the ungated north branch that captures it came 5.1 ps earlier (see
the path above). The drop on VDD at lane 0's regfiles fell from 6.04 to
4.23 mV with two M5 straps of each net over them (design review G2); the
worst point on VSS is now at the ungated clock tap, at R9's level.

Layout
------

``runs/r13_supply.png`` (``make supply-image``) shows the 24 M7 supply
straps and the routed trunk of both clocks; R15's final database is R13's,
byte for byte.

The GDS and the SPEF files are build outputs and are not committed
(R15's):

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/6_final.gds``
     - 69,154,760
     - ``af29c89f460dd0ce285d7d62b9c21948eb00f58756347514e7be967f87bad215``
   * - ``build/flow/6_final.spef``
     - 77,361,055
     - ``de7a917dc85b3acb859148627423669289628c1e228858544d596c9e5b8a97f7``
   * - ``build/flow/views/pif_slow.spef``
     - 77,361,055
     - ``2decbea80878915ae560e714c489783e2767f1424890c720d824d4f2c8eba83c``
   * - ``build/flow/views/pif_fast.spef``
     - 77,361,055
     - ``b897c9cf91b46893ae7c5adcaa02490373e52c55a2575ce266cf350325727b6c``
