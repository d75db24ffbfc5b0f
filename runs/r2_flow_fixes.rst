R2: hold margin at the table macros, port buffers, hold ECO stage
=================================================================

Run R2 is the flow at commit af1c984 on the RTL after the staging register fix
(793fbaf), built in a working folder with ``make FLOW_BUILD=build/dev``:
synthesis to the clock tree at eight threads, global routing onward at ten.
It is not the clean-checkout ``make signoff`` that the full pass asks for.

What changed against R1, and why:

- The global route repair gives the two table macros' clock pins 20 ps more
  hold uncertainty, since their data paths lost 25 ps of hold from routed
  estimates to extraction in R1.
- Ports that meet no buffer or inverter get one after hold repair (10 ports).
- The hold ECO is a stage of its own between detailed routing and the final
  stage. It found nothing to mend and passed the database on.
- The clock tree and global route stages rename every net named like an
  instance, so the SPEF covers the whole tree and the netlist reads in Icarus.

.. list-table::
   :header-rows: 1

   * - Figure
     - R1
     - R2
   * - Setup WNS at SS, flow's extraction (ps)
     - +19.6
     - +1.1
   * - Hold WNS at FF, flow's extraction (ps)
     - -9.7 (41 endpoints)
     - +5.7
   * - Global route: setup / hold after repair (ps)
     - not recorded
     - +0.8 / +11.1
   * - Router violations, overflow
     - 0, 0
     - 0, 0
   * - Cells without taps and fill
     - 43,283
     - 43,377
   * - Insertion at SS, ``func`` (ps)
     - 280.8 to 367.2 (renamed copy)
     - 280.4 to 366.8
   * - Skew over regions and macros at SS (ps)
     - 38.7
     - 41.0
   * - Regional gate clock pins at SS (ps)
     - 76.7
     - 82.1
   * - Detailed routing time
     - about 36 min at 8 threads
     - 33.7 min at 10 threads

``scripts/clock_regions.tcl`` on the final database and SPEF:

.. code-block:: text

     region    sinks   min ps   max ps  gate ps
     lane0      1647    291.9    366.8     82.1
     lane1      1647    280.9    362.3     73.4
     tables        2    296.1    339.1     77.1
     ungated    1680    280.4    360.4        -
     skew 41.0 ps over all regions and macros (late arrivals, limit 80)

``signoff run --only slack,parasitics,electrical`` on the R2 database (a copy
of the configuration pointing at the working folder) passed parasitics (the
renamed nets now carry their parasitics) and electrical (every port buffered),
and setup at every corner. Hold failed at FF in both modes:

.. code-block:: text

    fail hold/func/FF: -0.004126 ns (at least 0), map_data[68] to u_lane0.beat[68]$_DFF_P_/D; 4 of 11003 endpoints miss, by 0.00517 ns in all
    fail hold/shift/FF: -0.004349 ns (at least 0), map_data[68] to u_lane0.beat[68]$_DFF_P_/D; 5 of 11031 endpoints miss, by 0.006146 ns in all

These are input paths from the mapper port. The flow's own analysis read them
about 10 ps easier and saw +5.7 ps, so the ECO stage found nothing to mend.
R1's misses at the training table are gone. Idle power on R2's netlist is
11.1% (3.199 of 28.741 mW).

In the flow's own analysis hold is met, and the insertion window still fails by up to 16.8 ps for the
reasons in :doc:`r1_clock_recheck`. Setup came out 18.5 ps tighter than in
R1, on a design with the port and hold buffers.

The pass-through structure script failed one bit on this netlist, where the
last pass-through flop of chain 7 feeds a lockup latch. Lockup latches named
``scan_lockup_*`` now count as scan ends, and the script passes (513 of 513).
The pytest of that script has no case for a lockup latch yet.
