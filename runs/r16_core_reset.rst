R16 to R19: the response register and the clock region check
=============================================================

Two faults were mended after release 1.2. A read in flight when
``core_rst_n`` fell could end with PSLVERR low and PRDATA 0, and the clock
region check of ``make signoff`` could not fail. The RTL change needs a new
layout, so the flow ran again from synthesis.

The faults
----------

``pif_control`` raised ``acknowledge`` and loaded ``response_rdata`` and
``response_error`` at one edge, and the core reset cleared all three. The
``pclk`` side ends an access when its synchronizer shows the acknowledge,
and takes the error from the core-in-reset level through another
synchronizer. When ``pclk`` sampled the acknowledge just before the
core-in-reset level rose, the slave ended the access OKAY and captured the
response register, which the reset had already cleared. The response
register now has no reset and only an answer opens its gate (commit
64efbd3). The request direction has no such hazard: the slave loads the held
address, data and strobes only at an edge that starts an access or is in APB
reset, and the core copies them within three core cycles of the request
rising, long before the next ``pclk`` edge.

``+test=core_reset`` of the bench now sweeps a core reset in 2 ns steps
across a read of ID and across a pilot-table read near its training cycle.
On the previous RTL it fails with 18 errors (``signoff run --only
lock,design,bench,coverage,mutants``)::

    BENCH ERROR cycle 12789: register 0x000 reads 0x00000000, expected 0x50494601 (mask 0xffffffff)
    BENCH ERROR cycle 17035: APB read of pilot entry 1: 0x00000000 (bytes 1111), expected 0x89f348ca (known 1111)

With the mend every bench run passes, with coverage at 99.3% of lines and
98.0% of branches and 29 of 30 and 20 of 20 mutants caught, as before.

The recipe ``own-clock-regions`` set its status inside a loop piped into
``tee``, so the status was lost in the subshell. A copy of the old recipe
with four runs that each print a FAIL line and exit 1 printed the four lines
and exited 0. Each mode and corner now writes its own report, a run without
its PASS line fails, and ``own-probe-clock-regions`` runs the recipe on a
copy of the final database whose clock root is a hold cell
(``tests/clock_regions/weak_root.py``) and needs it to fail with an
insertion miss (commit dd535b2). No other recipe of the Makefile,
``flow/cts.mk`` or ``flow/route.mk`` sets a status inside a piped loop.

R16: the new RTL through the release 1.2 flow
---------------------------------------------

R16 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean
worktree of commit dd535b2 with an empty build folder and an empty HOME. It
ran in 148 minutes. Sign-off failed on ``rebuilt`` (views of the old layout
in ``release/``), ``gatesim`` and ``clocks``, and the mended clock region
check failed in both modes at SS, as it should::

    FAIL  clocks       11 of 13 items passed, 620 s
            fail slew/func/TT: 92.716 ps (at most 60), u_control.access_data[12]$_DFF_P_/CLK; 5 of 5053 pins over
    clock_regions: FAIL func slow ungated at 279.0 ps, under 280 (u_control.access_data[28]$_DFF_P_/CLK)
    clock_regions: FAIL func slow ungated at 350.4 ps, over 350 (u_control.access_data[12]$_DFF_P_/CLK)

The changed netlist moved the copy gate's flops, and one of its three
branches, 12 flops spread over 85 um (width plus height), was left whole by
the tree stage's rule for parts of fewer than 16 pins. One leaf buffer drove
five flops 20 um away and one 52 um away; its wire was routed 140 um long,
and after detailed routing the branch spanned 285.3 to 357.0 ps, 71.7 ps
wide against the 70 ps window, so no delay chain could centre it.

The clock latency ECO now first treats a branch wider than the window less
3 ps at each end: each sink more than 40 um from the tree buffer that drives
it moves to a BUFx4 of its own beside it, fed from that buffer's input
(commit 075a462). On R16's routed database this split one flop off, and
after rerouting the branch spanned 284.5 to 335.7 ps (51.2 ps).

The gate-level core_reset runs
------------------------------

``gatesim`` fails ``+test=core_reset`` on the synthesized and the final
netlist from seed 1 and from all ones::

    BENCH ERROR cycle 30130: assertion: apb_pready low for more than 31 cycles of an access phase

The failing access is the pilot write held through both resets with
``core_rst_n`` rising 25 ns after ``presetn``. It is served, and its access
phase lasts 33 ``pclk`` cycles, of which at least 8 come before the slave's
first edge out of APB reset (45 ns held in reset and the 4 or 5 edges of the
release). The bench counts its 31-cycle bound from the start of the access
phase, while the Interface, section APB reset, counts it from the slave's
first edge out of reset. The RTL bench built by sign-off, run by hand with
``+verilator+rand+reset+1 +verilator+seed+1``, fails in the same way on the
previous RTL (commit c3b5b6c) and on this one, and passes with
``+verilator+rand+reset+0``; a monitor added to a copy of the bench showed
the access above. The bench is held fixed, so the two runs stand in
``signoff/pending`` and sign-off ends OPEN.

R17: R16 continued with the far-sink buffers
--------------------------------------------

R17 continued R16's build folder at commit 075a462 from the clock ECO:
``make gds views``, the new views copied to ``release/``, then
``make signoff SIGNOFF_FLAGS=--record``. Sign-off gave SIGNOFF OPEN with
only ``gatesim`` open (28 passed). The clock region check failed by less than
0.1 ps::

    clock_regions: FAIL func slow ungated at 350.0 ps, over 350 (u_passthrough_west.data_out[268]$_DFF_P_/CLK)

Branch ``clock_ungated_west_5`` came 49.5 ps late out of detailed routing.
The first ECO pass took two delay cells out and made its root a BUFx6f, on
wire estimates for the changed nets, and after rerouting it ended at
350.4 ps. The second pass could not speed it up again, since a root could
only take a size no wider than its routed one, and left it 2.2 ps inside the
window; the hold ECO and the final extraction added 2.2 ps.

A trial of the ECO that let a routed cell take a wider size where the sites
to its right were empty ran both passes on R16's routed database. It made
the root of ``clock_lane0_inner_middle`` a BUFx16f in the second pass, but
left ``clock_ungated_west_5`` as it was (9.3 ps off before and after), so it
was not committed. The second pass, timed with a print of every trial,
showed why: taking out the chain's last BUFx3 put the branch 10.6 ps early
and a smaller root put it 16.9 ps late, each worse than 9.3 ps late, so the
one-change-at-a-time search kept neither, while both together centre it.
The ECO now tries a branch that is still off once more with every chain
change paired with every root size (commit 1e41451).

R17 sign-off and own checks
---------------------------

The tool's summary (R17, ``make signoff SIGNOFF_FLAGS=--record``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      6 of 6 items passed, 2 s
    PASS  clocks       13 of 13 items passed, 587 s
    OPEN  gatesim      20 of 22 items passed, 980 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN pif (not signed off): 28 passed; open: gatesim; not applicable: frozen, antenna, levels, faults, record

Every other check passed. The own checks::

    clock_regions: FAIL func slow ungated at 350.0 ps, over 350 (u_passthrough_west.data_out[268]$_DFF_P_/CLK)
    clock_regions: PASS func fast
    clock_regions: FAIL shift slow ungated at 350.0 ps, over 350 (u_passthrough_west.data_out[268]$_DFF_P_/CLK)
    clock_regions: PASS shift fast
    probe_clock_regions: PASS own-clock-regions fails the weak root copy
    PASS gated_share 94.9% is at least 85%
    PASS slvt_share 0.0% is at most 25%
    PASS idle_power 15.6% is at most 18%
    xcheck: PASS
    passthrough_structure: PASS
    SCAN SHIFT PASS: 8 chains of 630 to 631 flops, 1326 shift cycles
    probe_shares: PASS 4 cases
    PASS views: LEF, netlist, 2 models and 2 constraint sets agree

Worst paths from sign-off's reports and ``make worst-paths`` on R17's
database: setup at SS in ``func`` +35.9 ps (``rx_data`` into
``u_passthrough_west.data_out[269]``), hold at FF +7.3 ps in ``func`` and
+7.2 ps in ``shift`` (``map_data[309]`` into ``u_lane1.beat[53]``), then
+10.1 ps into lane 0's regfile ``bank_b_y``. Before the hold ECO the worst
``shift`` hold endpoint was ``u_apb_slave.apb_prdata[5]`` at -3.5 ps.

``make hold-classes`` on R17's database (``func``, FF): 4,011 hold cells
using 300.3 um2 (release 1.2: 3,750 and 284.2 um2), 0.89 mW at full load.
The ``rx_data`` inputs keep 33.5 ps of hold at the median (release 1.2:
31.3 ps), ``map_data`` 20.9 ps (20.5), register to regfile 22.3 ps and
register to table 21.2 ps.

R18: the release run, stopped
-----------------------------

R18 was ``make signoff THREADS=8`` from a clone of commit 535153f beside the
locked copies, started after R17's sign-off. When R17's clock region check
failed it was stopped in its global route stage, since it would build R17's
layout again. R19 came after it. The release run R20 (``runs/r20_release.rst``)
built R19's layout from a clean checkout.

R19: R16 continued with the paired search
-----------------------------------------

R19 copied R16's build folder and ran the flow of commit 1e41451 (the same
flow files, committed on a branch first as c01d13e) from the clock ECO:
``make gds views``, the views copied to ``release/``, then
``make signoff SIGNOFF_FLAGS=--record``. The make also ran synthesis again,
since the worktree's RTL files were newer than the copied results; the
netlist came out the same, so no layout stage before the clock ECO ran.
In the first ECO pass ``clock_ungated_west_5`` went from 49.5 ps late to
centred (288.9 to 341.1 ps after rerouting), its chain emptied and its root
a BUFx4. After the second pass every branch keeps at least 1.7 ps of room
(``clock_lane0_inner_middle``, 283.2 to 348.3 ps, 65.1 ps wide).

Sign-off gives the same verdict as R17, SIGNOFF OPEN with only ``gatesim``
open (28 passed), with setup +37.2 ps at SS and hold +6.8 ps at FF. The
clock region check passes: 283.5 to 349.4 ps at SS in ``func``.
Every own check passes, and ``make signoff`` exits 0::

    clock_regions: PASS func slow
    clock_regions: PASS func fast
    clock_regions: PASS shift slow
    clock_regions: PASS shift fast
    probe_clock_regions: PASS own-clock-regions fails the weak root copy
    PASS gated_share 94.9% is at least 85%
    PASS slvt_share 0.1% is at most 25%
    PASS idle_power 15.6% is at most 18%
    xcheck: PASS
    passthrough_structure: PASS
    SCAN SHIFT PASS: 8 chains of 630 to 631 flops, 1326 shift cycles
    probe_shares: PASS 4 cases
    PASS views: LEF, netlist, 2 models and 2 constraint sets agree

Release 1.2 against R19
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R15, 7271aeb)
     - R19 (1e41451)
   * - Setup at SS, ``func`` and ``shift`` (ps)
     - +36.9, +4,660.0
     - +37.2, +4,633.1
   * - Hold at FF (ps)
     - +11.8
     - +6.8
   * - Insertion at SS, ``core_clk``; ``pclk`` (ps)
     - 283.2 to 346.9; 288.8 to 335.7
     - 283.5 to 349.4; 290.8 to 342.2
   * - Skew, clock check at SS and FF; sign-off (ps)
     - 15.1, 26.5; 45.4
     - 18.8, 33.4; 46.6
   * - Regional gate clock pins at SS (ps)
     - 77.5
     - 79.1
   * - Static IR drop, VDD; VSS
     - 0.60%; 0.81%
     - 0.85% (at the ungated clock tap); 0.64%
   * - Power on the workload, block (mW)
     - 43.12
     - 43.36
   * - Standard-cell power at SS: full load, 300G, idle (mW)
     - 28.57, 18.19, 4.46
     - 28.58, 18.24, 4.45
   * - Cells, instances with taps; standard-cell area
     - 39,301, 43,311; 5,140.0 um2
     - 39,281, 43,291; 5,153.1 um2
   * - DRC stock-rule markers (40 of 196 windows)
     - 14,244
     - 14,115
   * - Coverage; mutants caught
     - 99.3%, 98.0%; 29 of 30, 20 of 20
     - the same
   * - Gate-level simulation
     - 22 of 22
     - 20 of 22 (listed)

The GDS and SPEF files of R19 are build outputs and are not committed:

.. list-table::
   :header-rows: 1

   * - File
     - Bytes
     - SHA-256
   * - ``build/flow/6_final.gds``
     - 69,141,636
     - ``13e87fc130f804827abfe201a7006e38087307e51a7fef2dca2de84e5316a4f0``
   * - ``build/flow/6_final.spef``
     - 77,368,261
     - ``71ed5e0497dac39ce59d8765915e28798a1d958fee62075b940d7d482f573a6c``
   * - ``build/flow/views/pif_slow.spef``
     - 77,368,261
     - ``f5e40dbcabbaa4c19c2a2deeee4f555e1a6d6ed3109ee6d43172564978d18a4e``
   * - ``build/flow/views/pif_fast.spef``
     - 77,368,261
     - ``c5d44d928604993a87bf8e5e8858034311480ca5c2cd6fbdee0bd0d603a15b65``

``make supply-image`` drew the same picture of R19's M7 supply straps and
routed clock trunk as of R20's (``runs/r20_supply.png``).

Not run or not checked
----------------------

- No run of R19's flow from a clean checkout until R20 (R18 was stopped).
- ``make hold-classes`` and ``make worst-paths`` were run on R17, not on
  R19; on R20 they were.
- The hold path terms that ``make hold-classes`` prints after the classes
  were not read for R17.
