Imandra-PIF Interface
=====================

Imandra-PIF (top module ``pif``) takes two lanes of mapped symbols from the
mapper on its north edge, inserts training sequences and pilots into a fixed
superframe, fills every payload slot that has no symbol with PRBS, and sends 16
symbols per polarization per lane in every cycle to the pulse shaper on its
south edge. A 512-bit bus from the receive DSP on the west edge crosses the
block to the host-side FEC on the east edge in exactly two flop stages. An APB4
slave on its own clock holds the configuration, the status and the two sequence
tables.

This document specifies what is seen at the ports and registers. How the block
does it is in the Imandra-PIF Specification. The Python reference model
(``model/pif_model.py``) computes the symbol stream and the credits for any
configuration and any sequence of mapper beats, with the credit timing of the
specification.

Ports
-----

Every output is driven straight from a flop. Clocks and data enter and leave on
the edges given below, with lane 0 always in the west half and lane 1 in the
east half of its edge.

.. list-table::
   :header-rows: 1
   :widths: 14 5 6 10 20 45

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - north, center
     - Core clock, 1,125 MHz (888.9 ps).
   * - ``core_rst_n``
     - in
     - 1
     - core_clk
     - north, center
     - Core reset, active low, asserted asynchronously.
   * - ``map_data``
     - in
     - 512
     - core_clk
     - north
     - Mapper beat, 16 symbols per polarization for each lane.
   * - ``map_valid``
     - in
     - 2
     - core_clk
     - north
     - One bit per lane. High when the lane's half of ``map_data`` holds a
       beat.
   * - ``map_credit``
     - out
     - 2
     - core_clk
     - north
     - One bit per lane. High for one cycle per credit.
   * - ``map_active``
     - out
     - 2
     - core_clk
     - north
     - One bit per lane. High while the lane takes beats.
   * - ``psh_data``
     - out
     - 512
     - core_clk
     - south
     - Framed symbols, 16 per polarization for each lane in every cycle.
   * - ``psh_sof``
     - out
     - 1
     - core_clk
     - south, center
     - High in the first cycle of every superframe.
   * - ``psh_active``
     - out
     - 2
     - core_clk
     - south
     - One bit per lane. High in every cycle of a superframe that the lane
       carries.
   * - ``rx_data``
     - in
     - 512
     - core_clk
     - west
     - Receive DSP data.
   * - ``rx_valid``
     - in
     - 1
     - core_clk
     - west
     - Receive DSP valid.
   * - ``fec_data``
     - out
     - 512
     - core_clk
     - east
     - ``rx_data`` two cycles later.
   * - ``fec_valid``
     - out
     - 1
     - core_clk
     - east
     - ``rx_valid`` two cycles later.
   * - ``pclk``
     - in
     - 1
     -
     - east, near the north-east corner
     - APB clock, 100 MHz, asynchronous to ``core_clk``.
   * - ``presetn``
     - in
     - 1
     - pclk
     - east
     - APB reset, active low, asserted asynchronously.
   * - ``apb_paddr``
     - in
     - 12
     - pclk
     - east
     - Byte address. Bits 1:0 are ignored.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - pclk
     - east
     - APB4 control.
   * - ``apb_pwdata``
     - in
     - 32
     - pclk
     - east
     - Write data.
   * - ``apb_pstrb``
     - in
     - 4
     - pclk
     - east
     - Byte strobes of a write. Ignored on reads.
   * - ``apb_pprot``
     - in
     - 3
     - pclk
     - east
     - Ignored.
   * - ``apb_prdata``
     - out
     - 32
     - pclk
     - east
     - Read data, valid while ``apb_pready`` is high on a read.
   * - ``apb_pready``
     - out
     - 1
     - pclk
     - east
     - Ends the access.
   * - ``apb_pslverr``
     - out
     - 1
     - pclk
     - east
     - Error response, valid while ``apb_pready`` is high.
   * - ``scan_en``
     - in
     - 1
     - static
     - south
     - Scan shift enable, 0 in functional use.
   * - ``scan_in``
     - in
     - 8
     - test_clk
     - south
     - Scan chain inputs. Unused in the RTL, connected at scan insertion.
   * - ``scan_out``
     - out
     - 8
     - test_clk
     - south
     - Scan chain outputs. Tied low in the RTL.

The scan ports sit on the south edge outside the span of ``psh_data``. In scan
shift (``scan_en`` high) one 100 MHz test clock (``test_clk``) drives both
``core_clk`` and ``pclk``, both resets are held high, every clock gate is open
and no SRAM is written. The functional outputs are not specified in shift.
A table write left in the flops when shift ends may be performed after it, so
the tables are reloaded after a scan test.

Port timing
~~~~~~~~~~~

Budgets are taken from the mean clock arrival at the port registers. Every
port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``map_*``
     - core_clk
     - 400 ps
     - 400 ps
   * - ``psh_*``
     - core_clk
     -
     - 355 ps
   * - ``rx_*``
     - core_clk
     - 480 ps
     -
   * - ``fec_*``
     - core_clk
     -
     - 480 ps
   * - ``apb_*``
     - pclk
     - 4.0 ns
     - 4.0 ns

Cycles
~~~~~~

Core cycle n lies between rising edges n and n+1 of ``core_clk``. An input in
cycle n is sampled at edge n+1, and an output that a flop changes at edge n
holds its new value through cycle n. A beat "in cycle a" is a beat whose
``map_valid`` bit is high in cycle a.

Symbol buses
------------

A symbol is an 8-bit I/Q label, passed through unchanged. ``map_data`` and
``psh_data`` share one bit order::

    bit = 256*lane + 128*pol + 8*slot + b

Here ``pol`` is 0 for X and 1 for Y, ``slot`` runs from 0 to 15 with slot 0 the
earliest symbol in time, and ``b`` is the bit within the symbol (7 is the MSB).
For example, the Y symbol in slot 3 of lane 1 is ``psh_data[415:408]``.

Superframe
----------

A superframe is 256 cycles of 16 slots, or 4,096 symbol positions per
polarization. Position ``s = 16*c + i`` is slot i of superframe cycle c, and
superframe cycle c is on ``psh_data`` in core cycle ``S + c``, where S is the
cycle in which ``psh_sof`` is high. ``psh_sof`` is high once every 256 cycles,
whether or not a lane is active. Both lanes and both polarizations follow one
slot pattern, set by the training length T and the pilot spacing P.

.. list-table::
   :header-rows: 1

   * - Position s
     - Kind
   * - ``s < T``
     - training
   * - ``s >= T`` and ``(s - T) mod P = 0``
     - pilot number ``k = (s - T) / P``
   * - any other
     - payload

T is a multiple of 16 from 16 to 1,024, so the first T/16 cycles of a
superframe hold training only, and every superframe has at least one of them.
P runs from 16 to 255, so a cycle holds at most one pilot, and a superframe
holds at most 255 pilots (k from 0 to 254).

.. list-table:: Examples per polarization and superframe
   :header-rows: 1

   * - T
     - P
     - Training
     - Pilots
     - Payload
   * - 64 (default)
     - 32 (default)
     - 64
     - 126
     - 3,906
   * - 16
     - 16
     - 16
     - 255
     - 3,825
   * - 1,024
     - 255
     - 1,024
     - 13
     - 3,059

At the defaults, cycles 0 to 3 are training, cycles 4, 6, 8 and so on up to
254 have a pilot in slot 0 and 15 payload slots, and the other cycles carry 16
payload symbols.

Slot contents
~~~~~~~~~~~~~

In a superframe that a lane carries, each slot of that lane holds:

.. list-table::
   :header-rows: 1

   * - Kind
     - Symbol on polarization p, lane l
   * - training, cycle c, slot i
     - Training-table row ``r = (TRAIN_BASE + c) mod 64``, bits
       ``[128*p + 8*i + 7 : 128*p + 8*i]``. Both lanes send the same row.
   * - pilot number k
     - Pilot-table entry k, bits ``[16*l + 8*p + 7 : 16*l + 8*p]``.
   * - payload with a symbol available
     - The lane's next mapper symbol of that polarization, in order.
   * - payload with no symbol available
     - The PRBS fill of the position.

Mapper symbols keep their order. The symbols of one polarization of a lane are
taken in beat order, slot 0 first, and each payload position takes the next
one if it has arrived in time (see Latency). A payload position that finds
none gets PRBS fill, and the next payload position starts again from the same
next symbol, so no symbol is skipped or repeated.

A lane that does not carry the superframe drives zeros on its 256 bits of
``psh_data`` and holds its ``psh_active`` bit low. These zeros are not symbols,
and the pulse shaper does not send a lane while its ``psh_active`` bit is low.

PRBS fill
~~~~~~~~~

The fill comes from the randomizer of "Sistemas de Acceso Opticos: Norma
DVB-C", section 3.2.1 (Aleatorizacion), with generator polynomial
1 + x^14 + x^15. Its 15-stage register r1 to r15 starts at 100101010000000 (r1
first). At each step the output bit is r14 XOR r15, every stage shifts one
place (r2 takes r1, and so on) and r1 takes the output bit. The sequence
restarts at every superframe, so the fill of position s is bits 8s to 8s+7 of
the sequence, with bit 8s as the MSB of the symbol. The fill is the same on
both polarizations and both lanes.

.. list-table:: First fill values
   :header-rows: 1

   * - Position
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - Fill
     - 0x03
     - 0xF6
     - 0x08
     - 0x34
     - 0x30
     - 0xB8
     - 0xA3
     - 0x93

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

FRAME_T, FRAME_P and TRAIN_BASE are pending values. They change nothing until
software writes 1 to CTRL.COMMIT, which arms a commit. The block then copies
all three into its active set at the start of the next superframe and clears
CTRL.COMMIT. The pending values are taken as they stand at that moment, so a
write to them that completes before the COMMIT write is included. ACTIVE_FRAME
and ACTIVE_BASE show the active set.

CTRL.LANE_EN is sampled at the start of every superframe in the same way, with
no commit needed. Seen at the ports, a COMMIT or LANE_EN write behaves as
follows:

* A superframe that starts before the write's setup phase uses the old values.
* A superframe that starts after the write's ``apb_pready`` uses the new ones.
* A superframe that starts during the access uses either the old or the new
  values, never a mix.
* Once a read of CTRL returns COMMIT = 0, the superframe in progress when that
  read ends uses the committed set.

The superframe that follows a change of T or P is a full one of 256 cycles.
Payload in the window and buffers carries on in order across the change.

Mapper interface
----------------

Each lane has its own credit loop. The lane returns one credit for every row
of its elastic buffer that it frees, and the mapper sends one beat per credit.
A row holds one beat, 16 symbols of each polarization, and a beat carries both
polarizations of a lane.

Lane activation
~~~~~~~~~~~~~~~

``map_active[l]`` rises in the same cycle as ``psh_active[l]``, which is the
``psh_sof`` cycle S1 of the first superframe that the lane carries. From that
cycle the lane owes the mapper INIT_CREDITS credits, read from the register at
that moment, and every freed row adds one more. ``map_credit[l]`` is high for
one cycle per credit owed, at most one per cycle and only while
``map_active[l]`` is high, starting in cycle S1. A write to INIT_CREDITS takes
effect at the lane's next activation.

A row is freed when its second half (slots 8 to 15) is read out of the
buffer toward the prefetch window. The exact cycle of each credit follows from
the lane pipeline in the Imandra-PIF Specification. At the ports, the credits
sent since S1 never exceed INIT_CREDITS plus the beats accepted, and once
every accepted symbol has been on ``psh_data`` the lane has owed exactly
INIT_CREDITS plus the beats accepted.

While the lane keeps running from one superframe to the next, ``map_active[l]``
stays high and no further initial credits are given.

Let S0 be the ``psh_sof`` cycle of the first superframe that the lane does not
carry. ``map_active[l]`` falls four cycles earlier, in cycle S0 - 4, and
``psh_active[l]`` falls in cycle S0. Every payload symbol of the lane that is
not on ``psh_data`` by cycle S0 is discarded with the buffer, including beats
accepted after ``map_active[l]`` fell. These are not errors. The mapper's
credits are void once ``map_active[l]`` is low.

Mapper contract
~~~~~~~~~~~~~~~

The mapper counts the credits it sees, sends a beat only against a credit, and
clears its count while ``map_active[l]`` is low. It may answer a credit or a
change of ``map_active[l]`` in the same cycle or up to two cycles later. With
answers of 0 to 2 cycles and enough data, the lane carries every payload
position of a steady superframe (see Throughput). A slower mapper is legal but
leaves PRBS fill in payload positions.

Acceptance and drops
~~~~~~~~~~~~~~~~~~~~

A beat in cycle a is accepted when both of these hold:

* ``S1 <= a < S0``, which includes the four cycles after ``map_active[l]``
  falls, and
* the ``map_credit[l]`` pulses in cycles S1 to a, counting cycle a itself,
  outnumber the beats accepted in cycles S1 to a - 1.

Any other beat is dropped. It leaves the buffer and the symbol stream as they
were, sets STATUS.DROP[l] and adds one to DROP_COUNT[l]. This covers a beat
without a credit, a beat while the lane is inactive, and a beat in the cycles
between a lane's enable write and its S1. Drops are counted with the lane's
clock gate closed. Beats while the core is in reset are neither accepted nor
counted. A read whose setup phase begins four core cycles or more after a
dropped beat counts it.

The buffer holds 64 rows and INIT_CREDITS is at most 64, so a mapper that keeps
the contract never fills it, and a beat beyond its credits is dropped before it
reaches the buffer. An empty buffer is normal. Its only effect is PRBS fill in
the payload positions it cannot serve, and it is not reported.

Latency
~~~~~~~

A symbol of a beat accepted in cycle a is available to payload positions from
cycle a + 6 on. Each cycle fills its payload slots, in slot order, with the
oldest available symbols and gives the rest PRBS fill. The six cycles are the
input register, the buffer write, the buffer read, the prefetch window, the
crossbar and the output register. So a beat reaches ``psh_data`` in cycle
a + 6 at the earliest, and later while older symbols are still waiting. The
prefetch window never holds a symbol back beyond this rule, at either window
size.

The mapper latency of a payload symbol is the number of cycles from its beat
(cycle a) to its cycle on ``psh_data`` (cycle o), not counting cycles in between
whose 16 slots are all training::

    latency = o - a - (number of training-only cycles x with a < x < o)

In steady traffic (from the superframe that starts at S1 + 256, with the mapper
answering credits in 0 to 2 cycles and always holding data) the worst latency
over all payload symbols is at most 10 cycles at the default configuration.

Throughput
~~~~~~~~~~

In steady traffic at the reset value of INIT_CREDITS, every payload position
of every superframe carries a mapper symbol, which at T = 64 and P = 32 is
3,906 per lane and polarization in every 256 cycles. The testbench reports
three figures from ``+test=workload``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
     - Required
   * - ``payload_per_superframe``
     - Payload positions carrying mapper symbols, the smallest over lanes,
       polarizations and steady superframes
     - exactly 3,906
   * - ``passthrough_cycles``
     - Cycles from ``rx_data`` to ``fec_data``
     - exactly 2
   * - ``mapper_latency_cycles``
     - Worst mapper latency in steady traffic, as defined above
     - at most 10

Lane enable
-----------

CTRL.LANE_EN[l] selects whether lane l carries superframes (one lane alone is
the 300G setting). A change takes effect at a superframe boundary, as set out
in Configuration changes, and produces the ``map_active`` and ``psh_active``
sequences of Lane activation. The other lane is not touched. After a lane
stops, it carries nothing until it is enabled again, and a restart begins
with a fresh set of INIT_CREDITS credits.

Pass-through
------------

``fec_data`` and ``fec_valid`` in cycle n are ``rx_data`` and ``rx_valid`` of
cycle n - 2, every cycle, with no other condition and no clock gate. Only
``fec_valid`` is reset (see Resets). ``fec_data`` keeps moving through a core
reset.

Registers
---------

Registers are 32 bits wide at word-aligned byte addresses. Reserved bits read
as 0 and ignore writes. ``apb_pstrb`` applies byte by byte to registers and to
the training staging register.

.. list-table::
   :header-rows: 1
   :widths: 10 16 8 14 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5049_4601
     -
   * - 0x004
     - CTRL
     - RW
     - 0
     - [1:0] LANE_EN, one bit per lane. [8] COMMIT, write 1 to arm a commit,
       reads 1 until it is applied. Writing 0 to COMMIT does not cancel one.
   * - 0x008
     - FRAME_T
     - RW
     - 64
     - [10:0] pending T.
   * - 0x00C
     - FRAME_P
     - RW
     - 32
     - [7:0] pending P.
   * - 0x010
     - TRAIN_BASE
     - RW
     - 0
     - [5:0] pending first training row.
   * - 0x014
     - INIT_CREDITS
     - RW
     - 6
     - [6:0] credits given at lane activation, 1 to 64.
   * - 0x018
     - ACTIVE_FRAME
     - RO
     - 0x0020_0040
     - [10:0] active T, [23:16] active P.
   * - 0x01C
     - ACTIVE_BASE
     - RO
     - 0
     - [5:0] active first training row.
   * - 0x020
     - STATUS
     - RW1C
     - 0
     - [1:0] DROP, sticky, one bit per lane. Writing 1 clears the bit and its
       DROP_COUNT. [9:8] LANE_ACTIVE (RO), ``psh_active`` in the cycle in
       which the core answers the read.
   * - 0x024
     - DROP_COUNT0
     - RO
     - 0
     - Dropped beats of lane 0, saturating at 0xFFFF_FFFF.
   * - 0x028
     - DROP_COUNT1
     - RO
     - 0
     - Dropped beats of lane 1, saturating at 0xFFFF_FFFF.
   * - 0x400 to 0x7FC
     - PILOT_TABLE
     - RW
     - kept
     - Entry k at ``0x400 + 4k``, k from 0 to 255. Bits [7:0] lane 0 X,
       [15:8] lane 0 Y, [23:16] lane 1 X, [31:24] lane 1 Y.
   * - 0x800 to 0xFFC
     - TRAINING_TABLE
     - RW
     - kept
     - Row r, word w at ``0x800 + 32r + 4w``. Word w is row bits
       ``[32w+31 : 32w]``, so word 0 holds X slots 0 to 3.

The 32-bit drop counters take more than 3.8 s to saturate at one drop per
cycle.

Errors
~~~~~~

An access ends with ``apb_pslverr`` high in these cases, and nothing is
written. A read that ends with an error returns 0.

.. list-table::
   :header-rows: 1

   * - Access
     - Result
   * - Any address from 0x02C to 0x3FC
     - error
   * - Write to FRAME_T whose field, after the strobes, is outside 16 to 1,024
       or not a multiple of 16
     - error, register unchanged
   * - Write to FRAME_P whose field is outside 16 to 255
     - error, register unchanged
   * - Write to INIT_CREDITS whose field is outside 1 to 64
     - error, register unchanged
   * - Write to the pilot table with ``apb_pstrb`` other than 0xF
     - error, entry unchanged
   * - Any access taken while the core is in reset
     - error (see Resets)

A write to a read-only register is ignored and ends without an error.

Table access
~~~~~~~~~~~~

Both tables are single-port memories that the block reads on its own
schedule, so an APB access to a table waits for a free edge of that memory:

* A pilot-table read or write is done in a training cycle.
* A training-table read or row write is done in a cycle that holds a pilot.

``apb_pready`` stays low while the access waits. The wait is at most 256 core
cycles (T = 16 gives one training cycle per superframe).

A pilot entry is written whole, with full strobes only. A training row is
written through a 256-bit staging register. A write to word w of any row
stores its bytes (by strobe) in word w of the staging register and ends at
once, except for word 7. A write to word 7 of row r stores its bytes and then
writes the whole staging register into row r, and ends only once that row
write is done. So software writes words 0 to 6 of a row in any order and
word 7 last. The staging
register keeps its contents after the row write and through both resets, and
cannot be read, so after a core reset software writes all eight words of a
row again. A read of a training-table word returns the row as stored
in the table, not the staging register.

Both tables keep their contents through either reset. Their contents after
power-up are undefined, so software must write every row and entry that the
active T, P and TRAIN_BASE use before it enables a lane.

A table write and the block's own reads of that table meet as follows. A
superframe that ends before the write's setup phase uses the old contents, a
superframe that starts after its ``apb_pready`` uses the new contents, and a
superframe that overlaps the access uses either the old or the new value of
each row or entry it reads. Every row and entry is read once per superframe,
so a symbol is never a mix of old and new bytes.

APB timing
~~~~~~~~~~

Every access that reaches the core has wait states, since it crosses into the
core clock domain and back. An access refused because the core is in reset
never crosses, so it can end with ``apb_pslverr`` in its first access cycle. Counting from the first cycle of the setup phase to the
cycle with ``apb_pready`` high, both included, a register access takes at most
8 ``pclk`` cycles. A table access adds the wait for its edge and takes at most
31. The slave never takes a new access before the previous one has fully
returned, so back-to-back accesses are allowed and are served in order.

Resets
------

Each reset pin is asserted asynchronously and released through a synchronizer.
Inside the block a reset takes effect at the second or third edge of its own
clock after the pin falls, and ends at the fourth or fifth edge after the pin
rises (the later one when the pin changes close to an edge). Inputs are
sampled, and outputs follow, from one edge after that.

Each reset must be held low for at least 40 ns, which is 4 ``pclk`` cycles or
45 ``core_clk`` cycles. Both clocks must run during a reset. ``pclk`` may stop
between accesses. The two resets may be asserted and released in any order and
at any time relative to each other. The minimum covers the synchronizers, two
clock edges at every flop behind a clock gate, and the return of the APB
handshake across the clocks.

Core reset
~~~~~~~~~~

``core_rst_n`` resets everything in the ``core_clk`` domain except the tables
and the pass-through data. From the fourth ``core_clk`` edge after the pin
falls until the reset ends:

.. list-table::
   :header-rows: 1

   * - Port
     - In core reset
     - After core reset
   * - ``map_active``, ``map_credit``, ``psh_active``
     - 0
     - 0 until a lane is enabled (LANE_EN resets to 0)
   * - ``psh_data``
     - 0
     - 0 while no lane is active
   * - ``psh_sof``
     - 0
     - first pulse within 12 cycles after the pin rises, then every 256
       cycles
   * - ``fec_valid``
     - 0
     - ``rx_valid`` of two cycles earlier, from the seventh edge after the pin
       rises at the latest
   * - ``fec_data``
     - ``rx_data`` of two cycles earlier
     - unchanged
   * - ``map_valid``, ``map_data``
     - ignored, not counted as drops
     - as specified above

Every register returns to its reset value, including the active set and the
drop counters. The training staging register keeps its contents. Traffic in
the lanes is lost.

The APB slave learns of a core reset through a synchronizer. We say that the
slave takes an access at the ``pclk`` edge that ends its setup phase, or at its
first edge out of APB reset if ``apb_psel`` is already high then.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Access taken
     - Outcome
   * - in flight when ``core_rst_n`` falls, or within three ``pclk`` edges
       after
     - Either ends normally and was performed, or ends with an error and may
       or may not have been performed
   * - from the fourth ``pclk`` edge after ``core_rst_n`` falls up to the
       edge at which it rises
     - Ends with an error, not performed
   * - at the first to fourth ``pclk`` edge after ``core_rst_n`` rises
     - Either ends with an error and was not performed, or is served
       normally
   * - from the fifth ``pclk`` edge after ``core_rst_n`` rises
     - Served normally

So an access in the first cycle after a core reset is either refused without
being performed or served, and never left half done. The core registers are
reset anyway, so only table writes matter, and a table row or entry is always
written whole or not at all.

APB reset
~~~~~~~~~

``presetn`` resets the APB slave and the ``pclk`` side of the crossing. The
core, the lanes, the registers and the tables carry on unchanged. From the
fourth ``pclk`` edge after the pin falls at the latest, until the reset ends,
``apb_pready``, ``apb_pslverr`` and ``apb_prdata`` are 0. An access in flight
when ``presetn`` falls is abandoned, although it may still end in the first
three ``pclk`` edges. An access set up in the first three ``pclk`` edges after
``presetn`` falls is treated as one in flight when it falls. A register write
in flight when ``presetn`` falls may or may not be performed. A table write
still waiting for its edge is performed if its request had already reached the
core when the reset took the ``pclk`` side down, and dropped otherwise, so
software must not rely on either. In both cases the row or entry is written
whole or not at all.

An access that starts in the first cycle after ``presetn`` rises waits, with
``apb_pready`` low, until the slave is out of reset and the previous handshake
has cleared, and is then served within the limits of APB timing, counted from
the slave's first edge out of reset.

Both resets
~~~~~~~~~~~

With both resets low, all of the above applies together, from any start state.
The tables keep their contents, apart from a table write that the start state
holds, which is done whole or not at all. When both pins rise in the same
cycle, an access in the first ``pclk`` cycle after waits for the APB slave and
is then served normally, because the core leaves reset first. When
``core_rst_n`` rises later, the rules of Core reset apply. An access whose
setup phase falls while both resets are in effect is taken at the slave's first
edge out of APB reset and follows the same rules, so it is served when
``core_rst_n`` rises no later than ``presetn`` and refused without being
performed when ``core_rst_n`` is still low at that edge.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Block reads a table entry while an APB write to that entry is in
       progress
     - The superframe carries the old or the new value (see Table access).
   * - APB table read and the block's own read of the same memory
     - Never in one cycle. The APB read waits for a cycle that reads the other
       table, and returns the stored value.
   * - Table write waiting for its edge
     - ``apb_pready`` low, at most 256 core cycles. Scheduled reads go on
       unchanged.
   * - Core reset while a table write waits
     - The access ends with an error. The row or entry is written whole or
       not at all.
   * - APB reset while a table write waits
     - Performed or dropped, depending on whether the request had reached the
       core. Whole or not at all.
   * - APB access during core reset
     - Error, not performed.
   * - APB access in the first cycle after core reset
     - Error or served (see Core reset), never half done.
   * - APB access during APB reset
     - Not taken. ``apb_pready`` stays low.
   * - APB access in the first cycle after APB reset
     - Waits, then served normally.
   * - Beat without a credit
     - Dropped and counted. The stream is unchanged.
   * - Beat while the lane is inactive
     - Dropped and counted.
   * - Beat in the four cycles after ``map_active`` falls
     - Accepted against an outstanding credit and then discarded, no error.
       Without a credit it is dropped and counted.
   * - LANE_EN change during traffic
     - Applied at a superframe boundary. The lane's unsent payload is
       discarded. The other lane is not touched.
   * - COMMIT during traffic
     - Applied at a superframe boundary, to every lane at once.
   * - Drop in the cycle that a STATUS write clears the lane's DROP
     - The drop is kept: DROP stays set and DROP_COUNT reads 1.
   * - Write to a pending register in the cycle of the commit's copy
     - Either value may be copied, and the next commit copies the written
       value.
   * - Buffer full
     - Cannot happen with a mapper that keeps the contract. Extra beats are
       dropped and counted.
   * - Buffer empty
     - Payload positions get PRBS fill. No error.

Testbench runs
--------------

The self-checking testbench has these runs, each comparing every position of
``psh_data`` with its own scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - What it drives
   * - ``+test=workload``
     - Both lanes at full rate for several superframes at the defaults.
       Prints the three figures of Throughput.
   * - ``+test=pattern``
     - Several committed T, P and TRAIN_BASE settings, T = 16 with P = 16
       and T = 1,024 with P = 255 among them.
   * - ``+test=tables``
     - Table loads word by word, table reads, and table writes in traffic at
       T = 16 and P = 16, with the wait bound and partial strobes.
   * - ``+test=stalls``
     - Mapper answers of 0 to 2 cycles and longer stalls, underflow, and
       beats without a credit.
   * - ``+test=lanes``
     - LANE_EN changes on one lane in traffic, with beats in flight at the
       stop.
   * - ``+test=core_reset``
     - Core reset alone in traffic and during APB accesses, then an access in
       the first cycle after it. A pilot write and a register write held on
       the bus through the end of a core reset that overlaps an APB reset.
   * - ``+test=apb_reset``
     - APB reset alone in each phase of an access and of a waiting table
       write, then an access in the first cycle after it.
   * - ``+test=both_resets +seed=1``
     - Both resets at minimum length from a random start state, released
       together.
   * - ``+test=both_resets +seed=2``
     - Both resets at minimum length from another random start, released
       apart.
   * - ``+test=registers``
     - Every register's reset value, access type, range errors and unmapped
       addresses.
   * - ``+test=passthrough``
     - Random ``rx_data`` and ``rx_valid``, with a core reset in between.
