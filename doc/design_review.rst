Design Review
=============

The plan was reviewed twice before design work, each time against the
requirements alone. R1 to R12 come from the first review and S1 to S4 from the
second. C1 to C6 come from a third review, of the clock tree's branch
structure and the routed clock latency ECO added for the insertion window,
made against the requirements and the changed plan by a reviewer with no
part in the change. G1 to G5 come from a fourth review, of release 1.1's M7
supply pins and the hold ECO's removal of hold buffers, made the same way.
H1 to H7 come from a fifth review, of release 1.2's hold repair in delay
steps with the trim of hold buffers past their need, the scan order by clock
region and the staging flops beside the training table, made the same way
on the first run of the change (R10). Every finding was shown on a concrete case, and every fix below is
part of the Imandra-PIF Specification and the Imandra-PIF Interface.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset clears the lane-active state at once, so the lane gate
       closes and the lane's synchronous resets see at most one edge. Pointers
       and outputs keep stale values, and an idle lane sends a constant word.
     - high
     - Every gate's enable includes the synchronized core reset. Each reset
       lasts at least 45 ``core_clk`` cycles.
     - ``+test=core_reset``, ``+test=both_resets +seed=1``,
       ``+test=both_resets +seed=2``, sign-off gate simulation from random and
       all-ones starts, four-state Icarus check
   * - R2
     - With a pilot in every cycle (T = 16, P = 16), a pilot write that waits
       for a cycle without a table read never runs and the APB hangs.
     - high
     - T is at least 16. Each table is arbitrated alone and a write rides an
       edge opened by the other table's read, so it waits at most 256 cycles.
     - ``+test=tables``
   * - R3
     - The table macros have no write mask, so one 32-bit word write wipes
       the rest of a training row, and a pilot write with partial strobes
       wipes the other lane's pair.
     - medium
     - Training rows are collected in a 256-bit staging register and written
       whole. Pilot writes need full strobes, else they end with an error.
     - ``+test=tables``
   * - R4
     - With 64 credits the mapper gains about 12 rows per superframe until
       the buffer is full, and a beat then waits about 69 cycles. A test on an
       empty buffer does not show it.
     - medium
     - INIT_CREDITS is a register whose reset value (6) is the smallest that
       holds the rate. Latency is measured in steady traffic.
     - ``+test=workload`` (payload and latency goals), model tests
   * - R5
     - A 15-symbol pilot cycle uses only macro A's granule, so macro B must
       keep its read data with its read enable low. The kit states no such
       hold, and its model of the register file has other pins.
     - low
     - Own macro models from the LEF pins that hold read data until the next
       read. The assumption is stated in the specification.
     - Every testbench run and the sign-off gate simulation on those models,
       sign-off check of LEF, Liberty and model pins
   * - R6
     - A lane stopped in traffic gets beats that the mapper sent before it saw
       the change. They set the drop error, so software cannot tell a mode
       change from a fault.
     - low
     - ``map_active`` falls four cycles before the boundary. Beats in flight
       are accepted and discarded with the buffer, without an error.
     - ``+test=lanes``
   * - R7
     - An APB access during a core reset cannot get its error response with
       only the request and acknowledge crossing, and an access refused at
       reset release could still be performed.
     - medium
     - A third synchronized bit carries the core-in-reset level. The error is
       decided before the request is raised, and after reset the core waits
       for the request to go low.
     - ``+test=core_reset``
   * - R8
     - ``presetn`` pulses while a training write waits for its edge at
       T = 1,024. The core later writes whatever the bus holds, and the next
       access takes the old acknowledge as its own.
     - medium
     - The core copies the access when it accepts it and drops an unperformed
       one when the request falls. The minimum ``presetn`` covers the return of
       the acknowledge.
     - ``+test=apb_reset``
   * - R9
     - A table turned by a quarter puts all its pins on one M4 track, closer
       than V4 spacing allows, and its supply stripes parallel to the M5
       straps.
     - high
     - Macros only in R0, MY, MX or R180, with the table pin edges facing the
       center channel.
     - Floorplan check in CI (macro orientation), sign-off placement and power
       grid checks
   * - R10
     - Clock gates inserted by synthesis tie the test pin low, so a bank with
       its enable low does not shift, and they drop a synchronous reset that
       has priority over the enable.
     - medium
     - Every gate is a ``pif_clock_gate`` instance in the RTL, with the test
       enable on ``scan_en`` and the reset in the enable.
     - Scan shift simulation through every chain, sign-off equivalence
   * - R11
     - With RVT clock cells the far corner of a lane sees 330 to 420 ps of
       insertion delay with derate, above the 350 ps limit.
     - high
     - LVT clock buffers and gates, clock wires estimated on M5, and own
       trunk branches for the pass-through strips.
     - Per-region insertion delay and skew script at every clock tree build
   * - R12
     - With the table gate open for reads and captures, the 1,026 ungated
       pass-through flops and SS leakage, idle power comes to 15 to 22% of
       full load, across the 18% limit.
     - medium
     - No table read registers, so idle table activity is the gate and two
       macro clock pins. RVT for logic, SLVT only where a path needs it.
     - Idle power script on every placement and on the routed database
   * - S1
     - A reset asserted asynchronously drives synchronous logic directly. If
       it lands in the middle of a cycle with a table write, the macro
       enables and address change mid-cycle and the row can be corrupted.
     - high
     - The reset synchronizer is followed by two ordinary flops, and every
       synchronous reset and gate enable comes from the second. A table write
       is done whole or not at all.
     - ``+test=core_reset``, ``+test=both_resets +seed=1``, sign-off
       clock-domain crossing check
   * - S2
     - A core reset arrives while the APB slave waits for the acknowledge.
       The core never answers, so ``apb_pready`` stays low and the APB hangs.
     - high
     - The slave watches the synchronized core-in-reset level while it waits,
       then drops the request and ends the access with an error.
     - ``+test=core_reset``, ``+test=both_resets +seed=2``
   * - S3
     - The plan does not say when new T and P take effect. A write in the
       middle of a superframe could give a superframe with a mixed pattern.
     - medium
     - T, P and the training base are pending values, applied together at
       the next superframe after a write to CTRL.COMMIT. The active values
       can be read back.
     - ``+test=pattern``
   * - S4
     - A beat sent to an inactive lane cannot be counted, because the lane's
       input register sits behind its closed clock gate.
     - medium
     - ``map_valid`` is captured in ungated control flops, and drops are
       detected and counted there.
     - ``+test=lanes``, ``+test=stalls``
   * - C1
     - The clock ECO's second pass names its new delay cells as the first
       pass did, so the first name it asks for already exists and the stage
       stops without a message in its log.
     - high
     - Cell and net names carry the pass (``clock_delay_5_2_clock_1_N``),
       a failed create stops the stage with its reason, and the stage's
       output goes to its log.
     - Run R4 (both passes), release run
   * - C2
     - A trial that takes the last chain cell out destroys the routed cell,
       and a later choice builds a new one on top of a neighbour, which
       legalization moves away. Two lane 0 branches timed 0.3 ps off the
       middle came out 11 and 13 ps late after routing, 353.2 ps at the
       latest.
     - high
     - A cell taken out is kept aside unconnected and goes back in its own
       place before any new cell is made. No size wider than the routed cell
       is tried. Only branches with less than 3 ps of room in the window are
       changed.
     - Run R4, release run (``scripts/clock_regions.tcl``)
   * - C3
     - The ECO centres branches without looking at data slack. Moving the
       west strip's first branch 5 ps earlier took an ``rx_data`` input path
       from +3.6 to -1.7 ps of setup.
     - high
     - Only branches with less than 3 ps of room are changed, and the hold
       ECO stage repairs setup misses on the routed database before it mends
       hold. The trials themselves still take no data slack into account.
     - Run R4, sign-off slack on the release run
   * - C4
     - The ECO route takes the double-spacing rule off every clock net,
       including the root nets that it routes again after a root is resized,
       so those wires are routed at normal spacing while the database keeps
       the rule.
     - medium
     - The rule is lifted only on nets whose wires stay. A net routed again
       keeps its rule.
     - Run R4, sign-off DRC on the release run
   * - C5
     - The clusters of a staging word stop splitting below 32 flops, however
       far apart they lie. Clusters of 16 flops span up to 57 by 34 um and
       are 50 to 63 ps wide at SS, 1 to 3 ps inside the window after the
       ECO.
     - medium
     - The staging flops are set beside the training table before
       placement, so each word is one branch of 32 sinks over about 4 by
       3 um, and the span limit applies at any size down to 16 sinks
       (release 1.2). The derate alone makes a compact branch about 50 ps
       wide at SS, so a branch can end at most about 10 ps inside the window.
     - Runs R10, R11 and the release run R15 (``5_2_clock.clock.rpt``,
       ``scripts/clock_regions.tcl``: staging words 4.1 to 6.2 ps inside the
       window at SS in R15, the 10 ps target missed and listed)
   * - C6
     - The ECO reads its parasitics without the check for unmatched nodes
       that the other stages have, and legalizes new cells flush against
       their neighbours.
     - low
     - The check is added, and new cells keep two sites clear, as in the
       hold ECO.
     - Run R4
   * - G1
     - Sign-off feeds each M7 pin along its whole length, but a chip grid
       feeds it only where its M8 straps cross. With M8 straps as the only
       source, the first M7 grid dropped 9.3 mV at 10.8 um per net, 15.4 mV
       at 32.4 um and 19.2 to 21.7 mV at 43.2 um, over the 18.9 mV budget
       before any drop of the chip's own, with the top strap 31.6 um below
       the pins' ends.
     - medium
     - The integration notes give the drop against the chip's M8 pitch from
       ``scripts/chip_grid_drop.tcl`` and ask for a maximum pitch and a strap
       near each end of the pins.
     - ``make chip-grid-drop`` on run R6's placement; Integration Notes, Power
   * - G2
     - With the M5 straps at an offset of 0.3 um, lane 0's regfiles had one
       M5 strap of each net and lane 1's two. Fed on M7, lane 0's regfiles
       drew the worst drop, 7.90 mV against 5.61 mV at lane 1 in the flow's
       estimate, and the pilot table rose from 2.18 to 4.30 mV.
     - low
     - The M5 straps are set at 1.9 um, two of each net over every regfile
       and the pilot table (release 1.2). In run R7 this moved the table
       staging clusters out of the window, which C5's fix now keeps compact.
       The grid stage counts the straps over each macro and stops below two.
     - Runs R7, R10, R11 and the release run R15 (``pdn.straps.rpt``,
       sign-off ir: VDD 4.23 mV at lane 0's regfile, 6.04 mV in R9)
   * - G3
     - The specification's estimate of the added drop (under 1 mV) used the
       block's mean current density, but a regfile draws about 17 uA per um2,
       five times the mean. Sign-off's method rose by 1.1 mV and the flow's
       by 2.7 mV at the regfiles. The busiest 5.4 um column of M7 tracks,
       beside lane 0's regfiles, holds a strap pair and went from 30% to 35%
       rather than the 32% stated.
     - low
     - The specification gives the regfile figure and the column figure.
     - Specification, Power grid and IR drop
   * - G4
     - The integration notes, the README and a flow comment still described
       the M6 pins and the obstruction over the whole die.
     - medium
     - Rewritten for the M7 pins and the cut obstruction, with the open item
       dropped.
     - Integration Notes, Power and Views; README
   * - G5
     - The hold ECO looked up every endpoint short of setup room as a pin.
       An output port there would stop the stage (STA-0511, reproduced on
       R5's database).
     - low
     - Port endpoints are skipped, since no hold buffer of theirs can go.
     - Hold ECO stage of runs R6 to R8
   * - H1
     - The hold ECO chose its mends before its slew repair, which swapped
       the hold cell of ``map_data[41]`` (an HB2xp67 of 63 ps at FF, driving
       13.3 fF at 311 ps of slew) for a BUFx2 of 25 ps. The path ended at
       -3.2 ps at FF with no mend (run R10), and two other inputs under
       12 ps.
     - high
     - The ECO finds its mends again after its trim, slew and setup repair.
     - Run R11 (hold at FF on the final database)
   * - H2
     - The trim's estimate of a buffer's delay can fall short on the routed
       database: the driver also loses the removed cell's wire and the next
       cell sees a sharper edge. Run on R9's routed database, the ECO's trim
       took out 788 buffers and one endpoint lost 59.3 ps where 37.9 ps were
       expected; 171 of 1,032 endpoints ended under the promised 20 ps.
     - high
     - The ECO scales the estimate by 1.5 and finds its mends on the timing
       after the trim (8 buffers taken out of R10's database instead of 124).
     - Run R11
   * - H3
     - Taking out ``hold9684`` left ``hold11164`` (HB2xp67) driving
       ``u_lane0.beat[53]`` over the longer net: 368.7 ps of slew at SS
       against the 320 ps limit, and the ECO's slew repair ran on destroyed
       wires and missed it.
     - medium
     - The ECO takes no buffer out from behind a hold cell.
     - Run R11 (``final.electrical.rpt``, sign-off electrical)
   * - H4
     - The global route stage repaired slew before the trim's new routes and
       not after, and left 166 pins over the limit (worst 399 ps), 117 of
       them still over on the extracted wires.
     - medium
     - Slew is repaired after the new routes, ahead of setup and hold.
     - Run R11 (``global_route.electrical.rpt``, ``eco_before.electrical.rpt``)
   * - H5
     - With scan stitched by region, chain 0 ends on a crossbar select flop.
       The port buffer for ``scan_out[0]`` took the whole net to the pin and
       the global route stage stopped at -59.5 ps of setup.
     - high
     - An output's port buffer drives the port alone and stands beside the
       driver when the net has other loads. Since commit 8911f60 the
       stitching stage makes it, before any timing or routing state exists.
       Chains still end where their region ends, not at their ``scan_out``
       pin.
     - Runs R10 (second try) and R11
   * - H6
     - Read by OpenSTA in ``shift``, 3,819 of the 5,047 scan flops have no
       clock, since no rising edge passes a gate whose SE is held at 1. The
       region order put both lockup latches on gated leaves, so the flow's
       own shift timing sees neither; in release 1.1 one sat on the ungated
       east strip. With ``scan_en`` free, the crossing hop had 37.5 ps of
       hold at FF and the latches' D pins 27.1 and 26.0 ps on R10's routed
       wires.
     - medium
     - Not changed. Sign-off times ``shift`` with its own clock model; the
       README lists the flow's blind spot.
     - Sign-off slack in ``shift`` on run R11
   * - H7
     - The global route stage's trim is largely undone by its new routes:
       27 cells taken out and 403 made smaller, then 208 new hold cells
       (run R11; R10 the same with 206).
     - low
     - Not changed; the stage's counts are in the run record.
     - Run R11 record
