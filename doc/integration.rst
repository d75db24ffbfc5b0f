Imandra-PIF Integration Notes
=============================

Imandra-PIF (cell ``pif``) is a flat hard block, 132.30 um square, with its
ten SRAM macros inside. The chip places it between the mapper on its north
edge and the pulse shaper on its south edge, with the receive DSP to the west,
the host-side FEC to the east and the APB bus near the north-east corner. It
takes ``core_clk`` from the chip tree at the middle of its north edge and
``pclk`` at the top of its east edge, and routes its own signals on M2 to M7.

These notes collect what the chip needs to place, clock, supply, program and
test the block. What is seen at the ports and registers is specified in the
Imandra-PIF Interface, and how the block works in the Imandra-PIF
Specification. We point to their sections rather than repeat them. The
notes describe release 1.3 (commit 447637c), which its release run R20
signed off, and give that run's figures. Release 1.2 (commit 7271aeb, run
R15) is the previous release, and these notes as they stood at that commit
go with it; it lacks the mend of a read in flight at a core reset
(Interface, section Core reset).

Core clock
----------

``core_clk`` enters on M7 at x = 66.90 um on the north edge, next to
``core_rst_n``. Its only load inside is the trunk's root buffer, a
``BUFx16f_ASAP7_75t_L`` placed 3 um below the pin, so the pin presents 2.5 fF
at SS and 3.0 fF at FF. The chip tree should treat the pin like the clock pin
of a large macro with a known insertion delay. The Liberty models carry that
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (rising
edge, 289.1 and 321.7 ps at SS, 168.0 and 207.9 ps at FF, run R20), and
sign-off puts the mean clock arrival at the registers at 315.6 ps at SS and
194.4 ps at FF.

Every port budget is taken from that mean arrival at the port registers (see
Port budgets). The chip must therefore balance the block's registers, not its
clock pin, against the registers of the mapper, the pulse shaper, the receive
DSP and the FEC. The specification's window of 280 to 350 ps was chosen to
match the mapper and the pulse shaper, so a chip tree that clocks those blocks'
registers about 314 ps after this pin at SS keeps the budgets as they were
derived.

Trunk as built
~~~~~~~~~~~~~~

The plan is in the Imandra-PIF Specification, section Clocks. In run R20
the tree stage built it as follows, with every clock buffer and gate in LVT.

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Cell
     - Place (um)
     - Drives
   * - ``clock_root``
     - 66.9, 129.2
     - The split buffer
   * - ``clock_split``
     - 66.9, 91.9
     - The three regional gates and the ungated tap
   * - ``u_lane0_gate``, ``u_lane1_gate``
     - 33.8, 57.4 and 98.0, 56.3
     - A lane buffer beside each gate, which feeds the lane's inner
       branches, its crossing buffer and one ``BUFx24`` for each of its four
       regfiles
   * - ``clock_lane0_crossing``, ``clock_lane1_crossing``
     - 11.1, 66.0 and 121.2, 66.3
     - The outer branches of the lane
   * - ``u_table_gate``
     - 51.7, 87.6
     - ``clock_tables``, which feeds one ``BUFx24`` for each table macro
   * - ``clock_tap_ungated``
     - 60.8, 91.9
     - The pass-through strips, the other ungated flops in a north and a
       south group, and the fine clock gates through ``clock_ungated_gates``

Below the taps the tree is built as branches of at most 125 sinks within
50 um (half width plus half height). A lane's flops are divided by side of
its buffer column (inner toward the centre, outer toward the edge) and by
third of the core's height, then split further where they spread. The outer
branches of each lane hang on a crossing buffer just outside the column,
level with the regfile gap nearest the lane gate. The pass-through strips
and the other ungated flops are split by location. A fine clock gate whose
flops lie far apart drives one branch for each cluster of them through a
fanout buffer, which six of the eight table staging words need. A branch
root more than 60 um from its tap gets a repeater half way. The tree builder
makes the subtree under each branch root, and chains of ``BUFx4``, ``BUFx5``
and ``BUFx3`` cells centre each branch on the tree stage's M5 wire estimate.
After detailed routing the clock latency ECO re-centres every branch with
less than 3 ps of room on the extracted wires. In a branch too wide to
centre it first gives each sink more than 40 um from its tree buffer a
``BUFx4`` of its own (``clkbuf_far_*``). The final database of run R20 holds
347 delay cells and one such buffer.

.. figure:: pif_layout.png

   Run R5 after the clock tree stage. Registers and buffer macros of
   lane 0 (green) and lane 1 (yellow), registers of the ungated control
   (magenta) and the pass-through strips (dark magenta), the table macros
   (red), and the trunk of both clocks (cyan) from each port through the
   taps to the branch roots.

The tables below are the clock check's figures on the routed database with
its extracted parasitics. Early is the earliest early arrival at the
branch's sinks and late the latest late arrival, both with the 5% derates,
and the gate pin is the late arrival at the regional gate's clock pin. The
``core_clk`` rows come from ``func`` and the ``pclk`` rows from ``shift``.
They are regenerated from the check's report with
``python3 scripts/clock_table.py build/signoff/own/clock_regions.txt --run
NAME --out doc/clock_table.inc``.

.. include:: clock_table.inc

In run R20 the skew, the gate pins and the insertion window meet their
targets in ``func`` and ``shift`` at both corners. Clock nets are routed on M5
to M7.

pclk and test_clk
~~~~~~~~~~~~~~~~~

``pclk`` enters on M6 at y = 130.19 um on the east edge. Its root buffer sits
beside the pin and a tap at the centroid of its 93 sinks feeds one branch for
the flops and one for the two fine gates. The tree is built to the same
window as ``core_clk``, and sign-off puts its mean arrival at 317.1 ps at SS
and 187.7 ps at FF (run R20). In ``func`` the two clocks are asynchronous,
and every path between them is bounded in the constraints with its reason,
so the chip needs no phase relation between them.

In ``shift`` one 100 MHz test clock (``test_clk``) drives both ports. The
constraints define it on both pins with no skew between them, so the chip's
test clock must reach the two pins together. The scan chains cross between
the two trees at two lockup latches only (see Scan), but the effect of a skew
between the two pins has not been analysed.

Pins
----

All 2,168 signal pins sit on the die edge, 0.4 um deep. North and south pins
alternate between M5 and M7, west and east pins between M4 and M6. Positions
are pin centres from the die's south-west corner, along x on the north and
south edges and along y on the west and east edges, read from the final
database of run R9; the floorplan stage that places them is unchanged since.

.. list-table::
   :header-rows: 1
   :widths: 8 36 12 18 26

   * - Edge
     - Ports
     - Layers
     - Position (um)
     - Order
   * - North
     - ``map_data[255:0]``
     - M5, M7
     - 2.12 to 63.82
     - Bit 0 at the west end
   * - North
     - ``map_valid[0]``, ``map_credit[0]``, ``map_active[0]``
     - M5, M7
     - 64.04 to 64.52
     - West to east
   * - North
     - ``core_rst_n``, ``core_clk``
     - M5, M7
     - 65.39, 66.90
     - West to east
   * - North
     - ``map_active[1]``, ``map_credit[1]``, ``map_valid[1]``
     - M5, M7
     - 67.79 to 68.27
     - West to east
   * - North
     - ``map_data[511:256]``
     - M5, M7
     - 68.50 to 130.19
     - Bit 511 at the west end
   * - South
     - ``scan_en``, ``scan_in[7:0]``
     - M5, M7
     - 2.32, then 3.02 to 7.64
     - Bit 0 at the west end
   * - South
     - ``psh_data[255:0]``, ``psh_active[0]``
     - M5, M7
     - 8.12 to 65.53
     - Bit 0 at the west end
   * - South
     - ``psh_sof``
     - M5
     - 66.16
     -
   * - South
     - ``psh_active[1]``, ``psh_data[511:256]``
     - M5, M7
     - 66.78 to 124.19
     - Bit 511 at the west end, bit 256 at the east end
   * - South
     - ``scan_out[7:0]``
     - M5, M7
     - 124.67 to 129.94
     - Bit 0 at the west end
   * - West
     - ``rx_data[511:0]``, ``rx_valid``
     - M4, M6
     - 2.12 to 105.18
     - Bit 0 at the south end, valid last
   * - East
     - ``fec_data[511:0]``, ``fec_valid``
     - M4, M6
     - 2.12 to 105.18
     - Each bit level with its ``rx_data`` bit
   * - East
     - ``apb_prdata``, ``apb_pprot``, ``apb_pstrb``, ``apb_pwdata``,
       ``apb_paddr``
     - M4, M6
     - 106.43 to 128.32
     - South to north in that order, each bus with its top bit at the south
       end
   * - East
     - ``apb_pslverr``, ``apb_pready``, ``apb_pwrite``, ``apb_penable``,
       ``apb_psel``, ``presetn``, ``pclk``
     - M4, M6
     - 128.59 to 130.19
     - South to north

The mapper and pulse shaper pins of each lane take the half of the edge above
or below that lane, and the pass-through crosses the block at one height per
bit, so the neighbours can meet them with straight buses.

Port budgets
~~~~~~~~~~~~

In ``func`` the budgets are those of the Imandra-PIF Interface, section Port
timing, held in the constraints and in the specification's locked limits,
with the driving cell and load given there. In ``shift`` the neighbours shift
on the same test clock, so the functional figures are kept against
``test_clk``. The scan ports, which the Interface does not budget, are timed
as follows. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - Ports
     - Mode
     - Clock
     - Input delay
     - Output delay
   * - ``scan_in``, ``scan_out``
     - ``func``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``scan_in``, ``scan_out``
     - ``shift``
     - ``test_clk``
     - 2.0 ns
     - 2.0 ns

The source constraints (``flow/pif.sdc``) find the reference register for
each budget when they are read, through a procedure of the sign-off
installation. The written constraints in the views have it resolved to plain
reference pins and need nothing else.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 22 54

   * - Reset
     - Clock
     - Pin
     - Rules
   * - ``core_rst_n``
     - ``core_clk``
     - North, 65.39 um
     - Imandra-PIF Interface, sections Resets and Core reset
   * - ``presetn``
     - ``pclk``
     - East, 129.90 um
     - Imandra-PIF Interface, sections Resets and APB reset

Both resets are asserted asynchronously and released through synchronizers
inside the block, so the chip's reset controller can drive them without
synchronizing to either clock. The minimum length of each, the clocks that
must run meanwhile, and the outcome of an APB access when only one side is
reset are given in the Interface, section Resets, with the derivation of the
length in the Specification, section Resets. The two resets may come in any
order, and the tables keep their contents through both. In the constraints
the reset pins are bounded by one core period to their synchronizers and
have no hold check. In ``shift`` the tester holds both high.

Programming
-----------

After both resets the block sends a superframe marker every 256 cycles but
carries nothing, since no lane is enabled. Software loads the tables, sets
the frame and enables the lanes. The rules for each step are in the
Imandra-PIF Interface, sections Registers, Table access, Configuration
changes and Lane enable. For example, with the defaults (T = 64, P = 32,
TRAIN_BASE = 0) the sequence is:

.. list-table::
   :header-rows: 1
   :widths: 6 40 54

   * - Step
     - Access
     - Note
   * - 1
     - Read ID (0x000)
     - Returns 0x5049_4601. An error here means that the core is still in
       reset.
   * - 2
     - Write TRAINING_TABLE rows 0 to 3, words 0 to 7 (0x800 to 0x87C)
     - T/16 rows are read from TRAIN_BASE on. Word 7 of each row goes last
       and ends when the row is written.
   * - 3
     - Write PILOT_TABLE entries 0 to 125 (0x400 to 0x5F4)
     - One entry per pilot in the superframe, with all four strobes
   * - 4
     - Write FRAME_T, FRAME_P and TRAIN_BASE if they differ from their
       reset values, and INIT_CREDITS if the mapper needs other than 6
     - Pending values, changing nothing yet
   * - 5
     - Write CTRL = 0x0000_0100 (COMMIT), then read CTRL until COMMIT is 0
     - The active set changes at the next superframe. ACTIVE_FRAME then
       reads 0x0020_0040.
   * - 6
     - Write CTRL = 0x0000_0003
     - Both lanes start at the next superframe boundary (600G).

The 300G setting enables one lane only (CTRL = 0x0000_0001 for lane 0 or
0x0000_0002 for lane 1). The other lane's gate stays closed, its half of
``psh_data`` carries zeros and its ``psh_active`` bit stays low, so the pulse
shaper sends nothing on it (Interface, section Slot contents). Going from
600G to 300G in traffic is one write of CTRL with the lane's bit cleared. The
lane stops at the next boundary, ``map_active`` falls four cycles before it,
and the other lane carries on untouched. To change T or P later, software
writes the pending registers and commits again with the LANE_EN bits kept
(CTRL = 0x0000_0103 at 600G). Table entries
may also be rewritten in traffic, with the outcome given in the Interface,
section Table access.

Scan
----

The 5,047 scan flops (all flops but the four of the reset synchronizers) form
eight chains. Chain n runs from ``scan_in[n]`` to ``scan_out[n]`` and ends on
a ``BUFx4`` port buffer (``port_buffer_scan_out_n_out``). Since release 1.2
the chains are stitched by clock region: each region of ``core_clk`` (lane 0,
the ungated region, lane 1) runs in a serpentine of its own, and the chains
cross a region boundary three times in all (374 times in release 1.1, which
stitched by location). From the stitching report of run R20:

.. list-table::
   :header-rows: 1

   * - Chain
     - Flops
     - Starts and ends in
     - Region crossings
     - Lockup latches
   * - 0, 1
     - 631 each
     - Lane 0
     - none
     - none
   * - 2
     - 631
     - West pass-through strip to lane 0
     - one (ungated region to lane 0)
     - none
   * - 3
     - 631
     - West pass-through strip to the ungated region
     - none
     - none
   * - 4
     - 631
     - Ungated region to the east pass-through strip
     - none
     - none
   * - 5
     - 631
     - Lane 1 to the east pass-through strip, through the APB slave
     - two (lane 1 to ``pclk``, ``pclk`` to the ungated region)
     - ``scan_lockup_5_0`` and ``scan_lockup_5_1``
   * - 6
     - 631
     - Lane 1
     - none
     - none
   * - 7
     - 630
     - Lane 1
     - none
     - none

To shift, the tester holds ``scan_en`` high and both resets high, and drives
``test_clk`` into ``core_clk`` and ``pclk``. ``scan_en`` opens every clock
gate through its test enable and holds every SRAM write and chip enable off.
Each lockup latch is a ``DLLx1`` clocked by the tree of the flop before it.
The project's scan shift simulation passes a pattern through every chain of
the final netlist of run R20 (1,326 shift cycles). Only ``func`` and
``shift`` are constrained, so capture clocking is left to the chip's test
plan.

Power
-----

The block has one supply pair, VDD and VSS (0.63 V at SS). Its pins are the
vertical M7 straps of its grid, 12 per net, each 0.288 um wide and running
from y = 2.151 to 130.149 um, the height of the core. They repeat every
10.8 um, with VSS centred at x = 4.860 + 10.8k um and VDD at
x = 5.244 + 10.8k um (k = 0 to 11), 0.096 um apart. Under them are
horizontal M6 straps every 5.4 um per net, joined to each M7 strap by four
V6 cuts at every crossing, vertical M5 straps every 5.4 um per net, M1 and M2
rails on the cell rows, and the macros' M4 stripes joined to the M5 straps
that cross them. The abstract obstructs M7 everywhere except over these pins,
each cleared by 0.072 um, so the chip's grid lands on them with V7 from M8.

Sign-off computes the static drop with ideal supplies along the whole length
of the 12 M7 pins of each net, at the power of the workload run, and finds
5.96 mV on VDD and 4.47 mV on VSS in run R20, which are 0.85% and 0.64%
of the 0.7 V supply that it works at, against the specification's 3% per
rail. A chip grid feeds the pins only where its M8 straps cross them, so its pitch counts. The
table gives the drop of the block alone with horizontal M8 straps of 0.5 um
at several pitches per net as the only source, from
``scripts/chip_grid_drop.tcl`` (``make chip-grid-drop``) on the placed
database of run R20, with the macros at their
budgeted power and the standard cells at the default activity at SS. That
method is the flow's own and reads higher than sign-off's.

.. list-table:: Drop of the block under a chip grid of M8 straps (flow's method, 0.63 V, run R20)
   :header-rows: 1

   * - M8 pitch per net (um)
     - VDD (mV)
     - VSS (mV)
   * - M7 pins fed along their length
     - 5.50
     - 5.22
   * - 5.4
     - 6.59
     - 6.27
   * - 10.8
     - 6.41
     - 6.50
   * - 21.6
     - 8.69
     - 8.79
   * - 32.4
     - 10.50
     - 10.90
   * - 43.2
     - 16.20
     - 16.10

The budget is 18.9 mV per rail at SS. To leave the chip about half of it, its
M8 straps should cross the block at most 21.6 um apart per net, and at most
32.4 um apart if the chip's own drop stays under 8.0 mV. A strap of each net
should lie within about 5 um of the pins' ends at y = 2.15 and 130.15 um. At
43.2 um the block alone takes most of the budget. In these runs the lowest
strap lies half a pitch above the core's lower edge. Release 1.1's placed
database (run R6, one M5 strap of each net over lane 0's regfiles) read
7.90 mV with the pins fed along their length and 11.10 mV at 21.6 um.

.. list-table::
   :header-rows: 1
   :widths: 34 22 12 32

   * - Workload
     - Measured by
     - Corner
     - Power (run R20)
   * - Testbench workload run, both lanes at full rate
     - Sign-off's power check
     - TT
     - 43.36 mW, of which macros 32.0 mW, standard cells 11.35 mW (clock
       3.51, sequential 3.22, combinational 4.62)
   * - Full load, both lanes and random pass-through data every cycle
     - ``scripts/idle_power.py``
     - SS
     - 28.58 mW of standard cells
   * - 300G setting, lane 1 disabled, lane 0 at full rate, pass-through active
     - ``scripts/idle_power.py``
     - SS
     - 18.24 mW of standard cells (63.8% of full load)
   * - Idle, both lanes off and the pass-through idle
     - ``scripts/idle_power.py``
     - SS
     - 4.45 mW of standard cells (15.6% of full load)

The macro power rests on the budgeted figures in the specification's limits
and on the macros' typical-only views, so it is an estimate, and so is the
drop that it feeds. With the macros' views added at their own typical corner,
``scripts/idle_power.py`` reports 46.8 mW in the 300G setting and 81.4 mW at
full load (run R20), which mixes corners and is only a rough guide.

Views
-----

``make views`` writes the hand-off views into ``build/flow/views`` from the
final database, and ``make gds`` the layout. The abstract, the netlist, both
timing models and both constraint sets of the release are committed in
``release/``, and ``signoff run`` requires the ones that it builds to equal
them. The folder holds the views of release 1.3, which the release run R20
built equal to the committed ones; release 1.2's are in it at commit 7271aeb
and release 1.1's at commit b9584cf. The GDS and the SPEF files
stay build outputs; their sizes and checksums are in the run's record.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - View
     - File
     - Contents
   * - Abstract
     - ``pif.lef``
     - Size, signal pins, the VDD and VSS pins on M7, an obstruction over
       the whole die on M1 to M6, and on M7 everywhere but over the supply
       pins
   * - Netlist
     - ``pif.v``
     - Final netlist without tap and filler cells
   * - Constraints
     - ``pif_func.sdc``, ``pif_shift.sdc``
     - One file per mode, with the port budgets resolved to reference pins.
       ``pif_model.sdc`` is the ``func`` file without driving cells on the
       clock ports, from which the timing models are written.
   * - Timing models
     - ``pif_slow.lib``, ``pif_fast.lib``
     - ``func`` at SS (0.63 V, 100 C) and at FF (0.77 V, 0 C), each written
       in a session of its own corner
   * - Parasitics
     - ``pif_slow.spef``, ``pif_fast.spef``
     - The same extraction, since the kit has one set of extraction rules
   * - Layout
     - ``build/flow/6_final.gds``
     - The macros are empty cells, since the kit has no layout for them

The kit has only typical views of the three SRAM macros, so every figure that
passes through a macro rests on them and is an estimate. These are the
timing of every path to and from a macro at SS and at FF (their typical
delays derated by 10% either way, see the Specification, section Budgets),
the macro power, and the static drop.

Open items
----------

* Sign-off feeds the M7 pins along their whole length. The drop under a real
  chip grid depends on its M8 pitch (see Power), and the chip's bumps are not
  known here. No chip-level grid has been built on the abstract.
* Skew between the two clock pins in ``shift``, and capture clocking, are not
  analysed.
