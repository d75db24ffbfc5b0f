Imandra-PIF Specification
=========================

Imandra-PIF is the pilot and training insertion framer of the 600G coherent
transmitter DSP. The chip has two of them, and each serves two digital
subcarriers (lanes). The mapper north of the block sends 16 symbols per
polarization per lane in every cycle against credits. The block frames them
into a 4,096-symbol superframe with a training sequence at the start and a
pilot every P symbols, fills any payload slot that it cannot serve with PRBS,
and hands 512 bits per cycle to the pulse shaper on the south edge. A 512-bit
bus from the receive DSP to the host-side FEC crosses the block from west to
east in two flop stages.

The block is built flat in ASAP7 for 1,125 MHz at the SS corner (0.63 V,
100 C). We expect about 48,000 placed instances and ten SRAM macros. Ports,
registers and everything seen at them are specified in the Imandra-PIF
Interface, which this document does not repeat. The Python reference model
(``model/pif_model.py``) is the executable form of the symbol stream and of the
credit loop described here.

Superframe and scheduler
------------------------

The slot pattern depends only on the cycle number within the superframe and
on the active T, P and first training row, so one scheduler (``pif_scheduler``,
ungated region) computes it for both lanes. For every cycle c it builds a
record with the kind of each slot (2 bits), the payload count n (0 to 16), the
prefix count of each slot (the payload slots before it, 4 bits), the
superframe start, the lanes that carry the superframe, and the table read
requests (training row, or pilot number).

A pilot can fall in any slot, so the scheduler keeps the distance to the next
pilot and the pilot number instead of dividing. When the distance is below 16
the pilot falls in that slot of the current cycle and the distance grows by P,
otherwise it shrinks by 16. P is at least 16, so one comparison per cycle is
enough.

The record of cycle c is in the scheduler's source register at edge O(c) - 4,
where edge O(c) loads the output register of cycle c. Each lane registers its
own copy at O(c) - 3, because the lanes are 50 to 70 um from the scheduler.
The scheduler samples CTRL.LANE_EN and applies an armed commit when it starts
a superframe, that is four cycles before ``psh_sof``. This is why
``map_active`` can fall exactly four cycles before the boundary at which a lane
stops.

Lane datapath
-------------

Each lane (``pif_lane``, one instance per lane behind its own clock gate)
holds both polarizations. They move in lockstep because one beat carries both.

Pipeline
~~~~~~~~

A beat in cycle a goes through these stages. The last four are counted back
from the output edge O(c) of the cycle c that carries the symbol.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Edge
     - Stage
   * - a + 1
     - Input register captures the lane's half of ``map_data``. Ungated
       control flops capture ``map_valid`` and decide acceptance.
   * - a + 2
     - Accepted beat is written to row ``wptr`` of the lane's four buffer
       macros.
   * - a + 3 or later
     - The row can be read.
   * - O(c) - 3
     - Lane copy of the scheduler record for cycle c.
   * - O(c) - 2
     - Window and select registers for cycle c, computed by the head update
       in the cycle before. New buffer reads are issued at the same edge.
   * - O(c) - 1
     - Crossbar register takes ``window[select]`` per slot. The table macros
       are read for cycle c.
   * - O(c)
     - Output register takes training, pilot, payload or PRBS fill per slot.

So the earliest output of a beat is a + 6: input register, buffer write,
buffer read, window, crossbar and output register.

Elastic buffer
~~~~~~~~~~~~~~

Per polarization the buffer is two ``fakeregfile_64x64`` macros behind the
``pif_regfile_64x64`` wrapper. Macro A holds slots 0 to 7 of a row and macro B
slots 8 to 15, so one row holds one beat and 8 symbols (one granule) sit in
each macro. A lane has four macros, all written at one address, while macro A
and macro B are read at their own addresses.

The kit ships no usable model of the three macros, so the project has its own
models written from their LEF pins. We assume that a macro holds its read data
at its outputs until its next read, as the output latch of an SRAM does, and
that a read and a write of one row at one edge return the old data. The
design never relies on the second case.

Prefetch window and head update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The window holds ``WINDOW_SYMBOLS / 8`` granules per polarization in
registers (4 at the planned size of 32). The granules still at the two macro
outputs are the next ones in the stream. The head h (0 to 7) is the position
of the oldest unsent symbol within the first granule, and the window has
``avail = 8 * granules - h`` symbols.

The head update is the one single-cycle loop of the lane. In the cycle before
edge O(c) - 2 it does the following:

1. Retires the symbols that cycle c - 1 took: ``h' = h + served``, drops
   ``h' >> 3`` whole granules and keeps ``h' & 7`` as the new head.
2. Appends granules from the macro outputs in stream order, as many as fit.
3. Issues a read of the next written row on each macro whose output was
   taken, or is empty.
4. Computes ``served = min(n, avail)`` for cycle c, and for each slot the
   select ``h + prefix`` and a fill flag, set when ``prefix >= avail``.

For example, take a window holding granules 10 to 13 with h = 5 and a pilot
cycle behind it that took 15 symbols. Then h' = 20, granules 10 and 11 are
dropped and h becomes 4. Granule 14 (row 7, macro A) and granule 15 (row 7,
macro B) are appended from the macro outputs, both macros are read at row 8,
and row 8 is freed. With n = 16 in cycle c, avail = 32 - 4 = 28, so all 16
slots are served with selects 4 to 19.

A row is freed at the edge where macro B reads it, since macro A has read it
by then or reads it at the same edge. The lane registers a ``row_freed``
pulse at that edge and the control returns the credit through the
``map_credit`` register one edge later. The selects drive 16 slots of 8 bits
on both polarizations, so they are registered in several copies, each marked
``keep`` so that synthesis does not merge them and each placed beside the
bit-slices it drives.

Crossbar and output stage
~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar has, per polarization, 16 outputs, each a
``WINDOW_SYMBOLS``-to-1 symbol multiplexer on a registered select. The output
stage selects per slot among payload, pilot, training and PRBS fill, and sits
next to the south pins. The PRBS generator is per lane and
polarization, advances 128 bits per cycle as a parallel form of the 15-stage
register, and reloads its seed at every superframe.

Credits and lane activation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Credits, acceptance, drop counting, ``map_active`` and ``psh_sof`` live in the
ungated control, so they work with a lane's gate closed. The control opens a
lane's gate from edge O(c1) - 4 to edge O(c0) + 2, where c1 is the first cycle
the lane carries and c0 the first it does not, and at all times while the core
reset is asserted. When the lane's record shows it off at the head update,
the lane empties its buffer, window and pointers and ignores writes. The
cycles after the stop clear its outputs before the gate closes.

Tables
------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro and wrapper
     - Read by the scheduler
   * - Training
     - ``fakeram7_64x256``, single port, no write mask, ``pif_training_table``
     - One row per training cycle
   * - Pilots
     - ``fakeram7_256x32``, single port, no write mask, ``pif_pilot_table``
     - One entry per pilot cycle

The scheduler reads both tables on schedule whether or not a lane is active,
and raises the read enable of the table gate one cycle ahead. The table region
holds only the two macros and the gate. There are no read registers, since
each lane's output stage captures the held macro outputs directly at the next
edge. So the region clocks two macro pins, and only at read edges.

An APB access to one table rides an edge opened by a read of the other. A
pilot access is done in a training cycle and a training access in a pilot
cycle, so APB accesses never open the gate and never meet a scheduled read of
the same macro. Neither macro has a write mask, so a training row is collected
32 bits at a time in a 256-bit staging register and written whole, and a pilot
entry is written only with full strobes.

Control and APB crossing
------------------------

All configuration and status registers are in the ``core_clk`` domain
(``pif_control``). The ``pclk`` side (``pif_apb_slave``) only turns each APB4
access into a four-phase handshake. A level request is synchronized into
``core_clk``, a level acknowledge back into ``pclk``, and address, data,
strobes, read data and error cross as qualified buses. Three bits go through
``pif_sync`` synchronizers: the request, the acknowledge, and a core-in-reset
level.

These rules keep each reset alone clean:

* The slave raises the request only while its synchronized acknowledge is low.
* The slave checks the synchronized core-in-reset level before it raises the
  request, and refuses the access with an error if it is high. If that level
  rises while the slave waits, it drops the request and ends the access with
  an error.
* The core copies address, data and strobes into its own registers when it
  accepts a request. After its own reset it accepts one only after it has
  seen the request low.
* A table access that the core has accepted but not yet performed is dropped
  if the request falls first.
* The slave loads address, data and strobes only at an edge that starts an
  access or is in APB reset. The core copies them within three core cycles of
  the request rising, before the next ``pclk`` edge, so an APB reset cannot
  change them under the copy.
* The core's response register has no reset, and only an answer to an
  accepted request loads it. A core reset clears the acknowledge, but the
  slave may already have seen it and capture read data and error one ``pclk``
  edge later, so they must stay as they were.

Pass-through
------------

``pif_passthrough`` registers ``rx_data`` and ``rx_valid`` next to the west pins
and again next to the east pins, with nothing else on the path. The 1,026
flops are not gated, and only the two valid flops have a reset. The 512 wires
between the stages run east on M6 over the lanes and tables, with repeaters in
the channels, and have the whole cycle.

Clocks
------

``core_clk`` enters at the middle of the north edge. A planned trunk runs south
along the vertical center line and feeds four taps, each placed at the
centroid of its region.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Region
     - Contents
     - Gate at the tap
   * - Lane 0, lane 1
     - Input registers, buffer macros, window, selects, crossbar and output
       registers of the lane
     - ``pif_clock_gate``, enabled while the lane runs or the core is in
       reset
   * - Tables
     - The two table macros
     - ``pif_clock_gate``, enabled for a table read in the next cycle or the
       core reset
   * - Ungated
     - Scheduler, credits, configuration and status, core side of the APB
       crossing, pass-through stages
     - None at the tap. Fine ``pif_clock_gate`` instances on register banks
       with an enable

The targets at SS with 5% OCV are an insertion delay of 280 to 350 ps at every
flop and macro clock pin, 80 ps skew across all regions and macros, and each
regional gate's clock pin within 130 ps of the port. The gating checks on the
regional gates are met on propagated clocks with no exception. An RVT tree
from the north-center port runs past 350 ps at the far corners, so clock
buffers and gates are LVT, the flow estimates clock wires on M5, and the
pass-through strips at the west and east edges get their own trunk branches.
SRAM clock pins are taken off the macro tree and hung on their region's
register tree, because a tree builder otherwise clocks them early. The FF
corner is judged for hold and skew, and its insertion delay is reported.

Below the taps, the tree is built as branches of at most 125 sinks within
50 um (width plus height), each with its own root buffer and delay chain. A
part is split while it breaks either limit, down to 16 sinks, so that a small
group spread over the core gets no wide branch. A lane's flops are first
divided by side of its regfile column and by third of the core's height, the
pass-through strips and the other ungated flops by location, and a fine gate
whose flops lie far apart drives one branch for each cluster through a
fanout buffer. The 256 flops of the training table's staging register are
set before placement in the channel in front of the table's write data pins,
three to a row in pin order, each with the cell that drives its D pin and the
inverter to its table pin. Each staging word then covers about 4 by 3 um and
is one branch of 32 sinks.

A branch is wider than its own skew because of the 5% derate. At about
315 ps of insertion, the earliest early and the latest late arrival of even a
compact branch lie about 50 ps apart at SS (rise and fall together), so a
branch centred in the 70 ps window has at most about 10 ps of room at either
end.
The branches west of lane 0's column and east of lane 1's hang on one
crossing buffer for each lane, level with the gap between regfiles nearest
the lane gate, so that the net that crosses the column is short and
straight. The tree stage centres each branch in the window on its wire
estimate. Routed wires move branches by up to 30 ps from that estimate, so a
clock latency ECO after detailed routing times each branch on the extracted
wires and changes the chain behind the first chain cell and the root's size
(never wider than the routed cell) until each branch is within 2 ps of the
window's middle, trying a chain change and a root size together where single
changes stop short. A branch wider than the window less 3 ps at each end cannot
be centred, so the ECO first gives each of its sinks that lies more than
40 um from its tree buffer a BUFx4 of its own, fed from that buffer's input.
It runs twice, and the second pass mends what the routing of the first
moved.

The table enable is launched at leaf latency (about 300 ps) and captured at a
tap (at most 130 ps), so it has about 889 - 170 - 25 = 694 ps less the gate's
setup. Its register sits beside the gate.

``pclk`` drives the APB slave and the ``pclk`` side of the crossing. Its tree is
built to the same 280 to 350 ps, so that the two trees match when one test
clock drives both ports in scan shift.

Measured on run R5's routed database with its extracted parasitics
(``scripts/clock_regions.tcl``, ``func`` mode; the earliest early and the
latest late arrival at the region's flop and macro clock pins, and the late
arrival at its regional gate's clock pin), in ps:

.. list-table::
   :header-rows: 1

   * - Region
     - Sinks
     - SS, earliest to latest
     - SS, gate pin
     - FF, earliest to latest
     - FF, gate pin
   * - Lane 0
     - 1,647
     - 284.1 to 346.5
     - 75.8
     - 172.6 to 219.3
     - 49.3
   * - Lane 1
     - 1,647
     - 285.8 to 346.8
     - 73.9
     - 169.9 to 215.1
     - 47.4
   * - Tables
     - 2
     - 288.8 to 330.7
     - 70.1
     - 171.0 to 194.9
     - 43.5
   * - Ungated
     - 1,680
     - 283.1 to 348.6
     - none
     - 163.4 to 222.1
     - none
   * - ``pclk`` (``shift``)
     - 93
     - 291.5 to 339.7
     - none
     - 171.3 to 198.3
     - none

Every region is inside the window, and the skew (21.9 ps at SS, 33.1 ps at
FF) and the gate pins meet their targets. Branches span 41 to 62 ps from
their earliest early to their latest late arrival at SS, and a branch of one
macro clock pin alone spans about 41 ps.

Every clock gate, the fine ones included, is an instance of
``pif_clock_gate`` in the RTL, wrapping ``ICGx2_ASAP7_75t_L`` with its test
enable on ``scan_en``. Gates inserted by synthesis would tie the test pin low
and drop a synchronous reset that has priority over the enable.

Resets
------

Each reset pin goes through ``pif_reset_sync`` (two flops, asynchronous assert,
synchronous release) and then two ordinary flops of the same domain. All other
flops reset synchronously from the second ordinary flop, so an asynchronous
assertion never reaches a macro enable or a half-written row in the middle of
a cycle. The internal reset therefore asserts two or three edges after the pin
falls and releases four or five edges after it rises. Every gate's enable
includes the internal reset of its domain, so the synchronous resets of gated
flops see clock edges. The macros are not reset, so the tables keep their
contents.

The minimum length of 4 ``pclk`` cycles (40 ns, 45 ``core_clk`` cycles) for
each reset comes from the slowest thing it must clear, the core-in-reset level
seen through a two-flop synchronizer in ``pclk``. The level rises at most three
core cycles (2.7 ns) after the pin, and it must be sampled by three ``pclk``
edges for the slave to see it and drop a waiting request, which takes up to
30 ns plus up to 10 ns of phase. The same length covers two edges at every
gated flop, the lane pipelines, and the return of the acknowledge after an APB
reset.

Scan
----

Every flop except the four reset-synchronizer flops becomes an ASAP7 scan flop
(SDFH, QN output only, no asynchronous reset), which is why the RTL uses
synchronous resets everywhere else. The flops are stitched into eight chains
balanced to within one flop (630 or 631 each). The ``core_clk`` flops are
grouped by clock region (lane 0, the ungated region, lane 1, from west to
east), and each region runs in a serpentine of its own, so that a chain holds
one region or the end of one and the start of the next. A hop between two
regions of ``core_clk`` is skewed by the regional gates and needs hold delay,
and stitching by location alone gave 374 of them. A ``DLLx1`` lockup latch
goes wherever a chain moves between the ``core_clk`` and ``pclk`` trees, and no
chain ends on the first stage of a synchronizer. Each chain ends on a
``BUFx4`` that drives its ``scan_out`` pin alone, placed at the pin or, when
the last flop's output has other loads, beside that flop. In shift
``scan_en`` opens every clock gate, both resets are held high, and the wrappers
hold every SRAM write and chip enable off.

Floorplan
---------

The outline is square at 48% utilization (cells and macros over the core
area) and is fixed at RTL freeze. The core is about 146 um on a side (see
Budgets). Signal routing uses M2 to M7, the specification's limit being M7.

Data flows north to south in each lane. Lane 0 takes the west half and lane 1
the east half, mirrored about the vertical center line. From west to east the
core holds:

.. list-table::
   :header-rows: 1

   * - Band
     - Width (um)
     - Contents
   * - West strip
     - about 6
     - Pass-through stage 1
   * - Lane 0
     - about 42
     - Buffer column, then window, selects and crossbar toward the center
   * - Center
     - about 50
     - Pilot table, table channel, training table. Scheduler and control
       above them under the clock pin.
   * - Lane 1
     - about 42
     - Mirror of lane 0
   * - East strip
     - about 6
     - Pass-through stage 2, APB slave at the north-east corner

Each lane's input registers sit under its north pins and its output registers
over its south pins.

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Place
     - Orientation
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - 8
     - One column of four per lane, beside the lane's crossbar
     - MY in lane 0, R0 in lane 1
   * - ``fakeram7_64x256``
     - 33.25 x 46.8
     - 1
     - Center, east of the table channel
     - R0
   * - ``fakeram7_256x32``
     - 8.36 x 42.0
     - 1
     - Center, west of the table channel
     - MY

All macro pins are on M4 at the macro's west edge in R0. The orientations turn
every pin edge toward the logic it serves. The buffer pins face their lane's
crossbar, and both table pin edges face the one vertical channel between them
that holds the table control and the gate. A buffer column with 2 um halos is
4 x 28 + 3 x 4 = 124 um tall. Macros use only R0, MY, MX or R180. A quarter
turn would put all pins of a macro on one M4 track, closer than V4 spacing
allows, and lay its M4 supply stripes parallel to the M5 straps, so that some
pins and supplies could not be reached. Macros block M1 to M4 only, so the
table broadcast to both lanes runs over them on M5 to M7.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Average pitch (um)
     - Contents
   * - North
     - 520
     - 0.28
     - Mapper (lane 0 west half, lane 1 east half), ``core_clk`` and
       ``core_rst_n`` at the center
   * - South
     - 532
     - 0.27
     - Pulse shaper (same split), ``psh_sof`` at the center, scan ports
       outside the ``psh_data`` span
   * - West
     - 513
     - 0.28
     - Receive DSP
   * - East
     - 603
     - 0.24
     - Host FEC, APB and ``pclk`` next to the north-east corner

The north and south pins go on the vertical layers and the west and east pins
on the horizontal ones. Even the east edge needs only one pin every five M4
tracks (0.048 um pitch).

Power grid
----------

The grid is M1 and M2 rails on the cell rows, vertical M5 straps and
horizontal M6 straps every 5.4 um, and vertical M7 straps every 10.8 um per
net. The M7 straps are the block's supply pins, so that the chip's grid on M8
and above lands on them. They are joined to the M6 straps at every crossing,
and the M6 straps to the M5 straps below. The macros connect their M4 supply
stripes to the M5 straps that cross them.

The M7 straps were sized from two figures measured on run R5, the last
release with its pins on M6. The first is the drop. The specification allows
3% per rail, and the chip's own grid down to our pins adds to our drop, so we
keep the block's share near half of it. The second is the M7 tracks that
signals need. R5 routed 26,289 um of signal wire on M7, only 233 um of it
clock. Over the core that is about 15% of the M7 tracks, and the busiest
5.4 um columns, over the regfile columns where only M5 to M7 route across
the macros, use 29%. Global routing showed no overflow on any layer.

Straps of 0.288 um, a width of the layer's width table, with a VDD and VSS
pair every 10.8 um, take 14 of the 169 M7 tracks in each pitch (8.3%). The
busiest 5.4 um column, beside lane 0's regfiles, holds a strap pair and goes
from 30% to 35%. The lateral M6 path to the nearest M7 strap is then at most
5.4 um (see IR drop). A trial of this grid on R5's placement and power gave a
static drop of 0.86% on VDD and 0.81% on VSS, fed at the M7 pins, against
0.70% and 0.66% at the M6 pins. Denser straps would buy little drop for more
tracks, and sparser ones would give the chip fewer places to land.

The M5 straps are set at an offset of 1.9 um, which puts two straps of each
net over every regfile and over the pilot table. With the kit's 0.3 um, lane
0's regfiles had one strap of each net, and with the supply entering on M7
they had the block's worst drop (see the design review, G2). The grid stage
counts the straps over each macro and stops if a regfile or the pilot table
has fewer than two of either net.

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Item
     - Figure
   * - Period
     - 888.9 ps. Uncertainty 25 ps setup and 10 ps hold. 5% derate early and
       late on cells and nets.
   * - SRAM clock to output
     - 218 ps, taken with a 10% derate because the views are typical only.
       Setup and hold 50 ps at every corner.
   * - Placed timing at SS, with scan, gates, OCV and uncertainty
     - Within 5% of the period (WNS no worse than -44 ps) before the first
       route.
   * - Core area
     - 21,400 um2, about 146 um on a side
   * - Window
     - 32 symbols planned, 24 the smallest that works
   * - INIT_CREDITS reset value
     - 6 at a 32-symbol window (testbench workload run on the RTL)
   * - Mapper latency
     - 10 cycles at the reset value, against a limit of 10
   * - Table write wait
     - At most 256 core cycles (about 23 ``pclk`` cycles)
   * - Hold margin of the repairs
     - 15 ps at FF over the 10 ps uncertainty (see Hold repair)
   * - Static IR drop
     - 18.9 mV per rail (3% of 0.63 V)
   * - Flops behind a clock gate
     - About 93% of those outside the pass-through, against at least 85%
   * - Idle power
     - At most 18% of full-load standard-cell power at SS

Core area
~~~~~~~~~

The macros take 8 x 234.1 + 1,556.1 + 351.1 = 3,780 um2. We estimate 6,500
um2 of standard cells from the 48,000 planned instances. A bottom-up count
(about 5,700 scan flops at 0.36 um2, 512 crossbar output bits of about
2 um2 each, the 4-input output selects, the select fan-out buffers, the
control logic and the pass-through repeaters) gives about 4,500 um2, so about
2,000 um2 of the estimate is reserve for buffering and hold fixing. At 48% utilization the core is
(6,500 + 3,780) / 0.48 = 21,400 um2, a square of 146 um. The first synthesis
sets the final size.

Window size
~~~~~~~~~~~

A cycle takes up to 16 symbols, and the head can sit up to 7 symbols into the
first granule, so the window must hold 23 symbols in whole granules, which is
24. A 24-symbol window still refills two granules per cycle from the two
macro outputs, and the model confirms that it holds the rate, with one more
credit. We keep the planned 32 because it gives the head update one granule
of slack. Going to 24 cuts the crossbar inputs by a quarter and removes 512
window flops, and stays available if area or timing needs it.

Credit default
~~~~~~~~~~~~~~

A credit makes a round trip of 4 + d cycles when the mapper answers in d
cycles. The beat is sent d cycles after the credit is seen, captured one edge
later, written at the next and read by macro B at the next, at the earliest,
and that read frees the row. The credit appears two cycles after the head
update that issued the read. For example, with d = 2 a credit in cycle 0
brings a beat in cycle 2, which is written at edge 4 and read at edge 5, and
the credit comes back in cycle 6. At one row per cycle the loop needs about
4 + d credits.

The reset value of INIT_CREDITS is 6, the smallest value that holds the rate
with the latency inside its limit. It comes from the workload run of the
testbench on the RTL (``+test=workload``, mapper answering in two cycles,
T = 64, P = 32), with the reset value changed by hand for the trial:

.. list-table::
   :header-rows: 1

   * - INIT_CREDITS
     - Payload per superframe
     - Worst mapper latency (cycles)
   * - 5
     - 3,375
     - not measured (the run stops at the payload check)
   * - 6
     - 3,906
     - 10
   * - 7
     - 3,906
     - 11
   * - 8
     - 3,906
     - 12

Every credit above the loop's need adds a row that waits in the buffer, and
the worst latency falls on symbols that arrive just before or during the
training cycles and wait behind a full buffer. The limit of 10 cycles leaves
no margin at 6 credits, so one more stage anywhere in the lane path would break
it, and timing must close with the six stages as they are.

The reference model (``python3 model/pif_model.py figures``) follows the
credit timing above cycle by cycle. Over the superframes that the workload
run measures it gives the figures of the table, 3,375 at 5 credits, 3,906 at
6 with a worst latency of 10, and latencies of 11 and 12 at 7 and 8. The
model's tests check the payload at 5 and 6 credits.

Table write wait
~~~~~~~~~~~~~~~~

A pilot access waits for a training cycle, and at T = 16 there is one per
superframe, so it waits at most 256 core cycles (227.6 ns, about 23 ``pclk``
cycles). A training access waits for a pilot cycle. The longest gap between
pilot cycles comes at T = 1,024 and P = 255, where the last pilot of a
superframe is in cycle 255 and the first of the next in cycle 64, so that
wait is at most 65 cycles.

IR drop
~~~~~~~

The budget is 3% of 0.63 V, which is 18.9 mV on each rail. The macros draw
8 x 2.5 + 4 + 1.5 = 25.5 mW. For the standard cells we take 20 mW at full
load until the first power run (clock tree and flops about 6 mW, datapath
toggling about 10 mW, leakage at 100 C about 4 mW). So 45.5 mW, or 72 mA,
spreads over 21,400 um2 at 3.4 uA per um2.

We share the 18.9 mV out as 3 mV for the rails and vias up to M5, 12 mV for
the M5 and M6 mesh, and 3.9 mV for the pins and the ring. A mesh fed on all
four sides has its largest drop at the center, about 0.074 J Rs L^2 for a
sheet resistance Rs. For 12 mV that needs Rs below 2.2 ohm per square (the
geometric mean of the two strap layers). The kit's straps, 0.12 um on M5 every
2.16 um and 0.288 um on M6 every 4.32 um per net, give about 8.3 and 5.7 ohm
per square, which is about 37 mV. We therefore start with about a fifth of
each strap layer per net (M5 straps 0.12 um every 0.54 um, M6 straps 0.288 um
every 1.44 um per net), which comes to about 2.0 ohm per square and 11 mV. This leaves
room on M6 for the 512 pass-through wires, which take about 22% of its tracks
over the core. The first IR run on the placed design replaces these estimates.

With the pins on M7 the current of each M6 strap first runs sideways to the
nearest M7 strap. Each net's M6 strap collects about 18 uA per um of its
length (3.4 uA per um2 over its 5.4 um share), at 1.32 ohm per um, so the
sideways drop over at most 5.4 um is about 0.35 mV. Each M6 and M7 crossing
then carries about 0.2 mA through its V6 cuts (four cuts of 8.2 ohm), which
adds about 0.4 mV. Over a regfile the current density is five times that
(2.5 mW in 234 um2, about 17 uA per um2), so the same path adds about 2 mV
there, and that is where the drop is largest.

Gated flops
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Flops outside the pass-through
     - Estimate
     - Gate
   * - Lanes (input, window, selects, crossbar, output, record, head, PRBS)
     - 3,870
     - Lane gate
   * - Training staging register
     - 256
     - Fine gate
   * - Configuration, status, drop counters
     - 110
     - Fine gates
   * - APB crossing held registers, both sides
     - 160
     - Fine gates
   * - Scheduler, credits, table enables, synchronizers, reset flops
     - 305
     - None
   * - Share behind a gate
     - 4,396 of 4,701, about 93%
     -

The scheduler's counters and source record change every cycle and stay
ungated. The margin over 85% is about 400 flops, and the share is measured on
the netlist from the first synthesis on.

Idle power
~~~~~~~~~~

With both lanes off and the pass-through idle, what still runs is the trunk,
the scheduler, the table reads and the 1,026 pass-through flops, plus leakage.
We expect 15 to 22% of full-load standard-cell power, which straddles the
18% limit. So RVT is the default for logic and SLVT is used only where a path
needs it (at most 25% of cells), and the ratio is measured from the first
placement on.

Hold repair
~~~~~~~~~~~

Sign-off needs a hold slack of 0 at FF over the 10 ps hold uncertainty of
the constraints, which stands for the chip clock's jitter and skew at our
ports. We keep 10 ps more, since flat timing of the chip reads hold inside a
block up to 6 ps worse than the block on its own, and the repairs add 5 ps
for the step from the global router's estimate to extraction (6.2 ps at the
worst endpoint of run R9). The repair margin is therefore 15 ps.

Most hold demand lies at the inputs and at the macros. An input is timed
from the mean clock arrival with no minimum delay, so the early derate at
the reference and the late derate at the capture flop (about 30 ps at FF)
and the uncertainty make up nearly all of it: the median ``rx_data`` path
needs about 44 ps at FF. A macro input needs the macros' flat 50 ps hold
time, plus about 30 ps of derate on the unshared clock paths. A BUFx2 gives
about 12 ps at FF, so release 1.1 put up to six of them on an input. The
kit's hold cells give more delay for their area: HB4xp67 about 47 ps at FF
(105 ps at SS) for 0.102 um2, HB2xp67 23 ps for 0.073 um2 and HB1xp67 12 ps
for 0.058 um2, each driving its own kind. The platform bars every ``*xp*``
cell from mapping, and the flow keeps them barred everywhere but in the hold
repair. The repair takes one cell for each call, so it runs HB4xp67 up to
36 ps short of the margin, HB2xp67 up to 12 ps short, and HB1xp67 up to the
margin, and a path ends at most one HB1xp67 step over it.

Each repair works on its own estimate and only adds cells, so some paths
end a cell or more over their need once the wires are routed. At the end of
the global route stage, every hold buffer whose endpoints all keep the
margin at both corners without it is taken out, or swapped for a smaller
hold cell, and the design is routed again. The hold ECO does the same on the
extracted wires with 20 ps, and then mends any endpoint that is within 12 ps
at FF. In ``shift`` one test clock drives both ports, so the paths from
``pclk`` registers into ``core_clk`` registers are timed, which are false in
``func``. Every repair and both trims read ``func``, and a tool session holds
the constraints of one mode only, so the hold ECO lists the endpoints within
12 ps at FF in ``shift`` from a session of its own, on its input database,
and mends them with the ``func`` endpoints, against their setup room in
``func``. A trim takes a buffer out only where it lies on an endpoint's worst
``func`` hold path, and keeps every buffer whose cone holds an endpoint that
``func`` does not check, so the buffers of paths that only ``shift`` times
mostly stay.

Verification
------------

The reference model covers the slot pattern, the PRBS fill, the payload order,
acceptance and drops, and the credit loop. Its tests (``python3 -m pytest model
-q``) check the figures stated here and in the Imandra-PIF Interface. The
self-checking SystemVerilog testbench is written from the Imandra-PIF
Interface by an author other than the RTL's, and its runs are listed there.
Sign-off is the ``signoff`` command with the configuration in ``signoff/``. So
far only the model and its tests have been run, and every figure above that
does not come from the model is an estimate.
