Pitchstone-REM specification
============================

Pitchstone-REM is the downlink resource-element mapper for one 100 MHz carrier at
30 kHz subcarrier spacing. For every OFDM symbol it takes up to 16 layers of
allocation descriptors from the L1 scheduler, sorts each layer's descriptors by
start subcarrier and sweeps the layer's 3,276 subcarriers four per cycle. Each
subcarrier gets the next resource element (RE) of the stream that wins it, or zero
when nothing covers it. REs leave in subcarrier order, layer after layer, towards
the precoder. No slot grid is stored.

The block is one flat level, ``rem`` (top module ``rem_top``), on ASAP7 at
1105.92 MHz, with 20 SRAM macros and about 50,000 standard cells. We keep it flat
because a partition boundary would cut the FIFO and crossbar paths, which are the
tightest in the design, so flat timing across a hierarchy does not apply here.

Clocks and sizes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Period
     - Use
   * - ``clk``
     - 1105.92 MHz (nine times 122.88 MHz)
     - 904 ps
     - everything but the register port front end
   * - ``reg_clk``
     - 100 MHz, asynchronous to ``clk``
     - 10 ns
     - register port

A layer sweep takes 3,276 / 4 = 819 cycles, so 16 layers take 13,104 cycles.
Loading, sorting and fetching the next layer's descriptors run under the current
sweep. Each descriptor can cost at most one admission stall cycle, so a symbol
with 32 descriptors in every layer takes at most 13,104 + 16 x 32 = 13,616 cycles
(12.3 us of the 35.7 us symbol) when the streams keep up and ``re_ready`` is high.

Descriptors per layer-symbol are set by the parameter ``DESC_PER_LAYER`` (24 to
32). It sizes the sort network and the per-layer slot counters. The macros do not
depend on it.

``DESC_PER_LAYER`` is 24. The first synthesis, at 32, gave 82,670 cells with the
units kept apart (run 1), far above the 50,000 placed cells that the statement of
work plans. Every step down brings the count nearer 50,000, so we use the lowest
allowed value. At 24 the flat synthesis holds 57,744 cells after 2:1 multiplexers
were mapped to AOI22 cells (run 3), and 57,054 at the RTL freeze (run 4). The sort
network sets the size: it keeps 15 x 24 x 18 = 6,480 record flops, and every flop
of the kit's scan family has only an inverted output, which costs an inverter
wherever a record passes a level unchanged. The table gives the cells per unit
from run 3's synthesis with the units kept apart (the flow's ``synth`` stage
writes this count).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Plan
   * - ``sort_network``
     - 24,649
     - 15,000 at 24 lanes
   * - ``stream_fifo`` (each of 8)
     - 2,151
     - 1,500
   * - ``resolver``
     - 4,168
     - 4,000
   * - ``gather_xbar``
     - 2,899
     - 2,800
   * - ``re_output``
     - 2,702
     - 2,500
   * - ``desc_fetch``
     - 2,619
     - 1,500
   * - ``desc_intake``
     - 2,146
     - 800
   * - ``layer_loader``
     - 1,624
     - 800
   * - ``desc_buffer`` (with its 4 macros)
     - 1,618
     - 400
   * - ``stream_intake``
     - 1,377
     - 800
   * - ``reg_port``, ``reg_cdc``, ``rem_regs``
     - 1,451
     - 1,500
   * - total, units kept
     - 62,494
     - 47,000

Ports
-----

Every port with a budget is registered next to its pin, except ``re_ready``, which
drives the load enables of the RE output register and its skid register directly.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     -
     - south
     - core clock, core reset (active low)
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1
     -
     - north
     - register clock, register port reset (active low)
   * - ``desc_valid``, ``desc_data``
     - in
     - 1, 64
     - clk
     - north
     - descriptor transfer
   * - ``desc_ready``
     - out
     - 1
     - clk
     - north
     - descriptor intake can take a transfer this cycle
   * - ``strm_valid``, ``strm_tag``, ``strm_data``
     - in
     - 1, 3, 128
     - clk
     - west
     - one stream beat of four REs for stream ``strm_tag``
   * - ``strm_credit``
     - out
     - 8
     - clk
     - west
     - one pulse returns one beat credit of stream s on bit s
   * - ``re_ready``
     - in
     - 1
     - clk
     - east
     - precoder takes the beat on ``re_data`` this cycle
   * - ``re_valid``, ``re_data``, ``re_layer``, ``re_symbol``
     - out
     - 1, 128, 4, 4
     - clk
     - east
     - one RE beat of four consecutive subcarriers
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 12, 32
     - reg_clk
     - north
     - register request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - north
     - register acknowledge and read data
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - in
     - 1, 1, 17
     - clk, reg_clk
     - south
     - scan shift enable, test mode, chain inputs
   * - ``scan_out``
     - out
     - 17
     - clk, reg_clk
     - south
     - chain outputs

Transfers on ``desc_*`` and ``re_*`` happen at a rising edge of ``clk`` where valid
and ready are both high. ``desc_ready`` and ``re_valid`` come from registers.

Descriptor format
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Range
   * - 11:0
     - start subcarrier
     - 0 to 3,275
   * - 23:12
     - length in subcarriers
     - 1 to 3,276
   * - 35:24
     - RE mask; bit k selects subcarriers whose index modulo 12 is k
     - any
   * - 38:36
     - stream
     - 0 to 7
   * - 39
     - reserved, ignored
     -
   * - 43:40
     - layer
     - 0 to 15
   * - 46:44
     - priority, higher wins
     - 0 to 7
   * - 47
     - reserved, ignored
     -
   * - 51:48
     - symbol number
     - 0 to 15
   * - 52
     - last, closes the symbol
     -
   * - 63:53
     - reserved, ignored
     -

A descriptor covers subcarrier ``c`` when ``start <= c <= start + length - 1`` and
mask bit ``c mod 12`` is set. Descriptors of one symbol may arrive in any layer
order. The symbol number reported on ``re_symbol`` is the one of the descriptor
that carries the last flag.

Stream and RE beats
-------------------

A stream beat and an RE beat both carry four REs. RE k of the beat lies in bits
``32k+31:32k``, with I in the upper 16 bits and Q in the lower 16 bits. In a stream
beat RE 0 comes first in the stream's order. In an RE beat RE k belongs to
subcarrier ``4g + k`` of group ``g`` (0 to 818).

For every closed symbol the block sends all 16 layers, layer 0 first, each as 819
beats in subcarrier order, with ``re_layer`` and ``re_symbol`` set. A layer without
descriptors is sent as 819 beats of zero, so the precoder always counts
16 x 819 = 13,104 beats a symbol.

Resolving a subcarrier
----------------------

For each subcarrier the winner is the covering descriptor of highest priority.
Between equal priorities the one with the lower start subcarrier wins, and between
equal starts the one that arrived first in its layer. The winner takes the next RE
of its stream. A subcarrier that no descriptor covers gets RE zero and takes
nothing from any stream. Only the winner consumes an RE, so a reference signal
that punctures a data allocation removes those REs from the data stream: the
modulation mapper must leave them out.

Two descriptors of one stream may overlap. Each subcarrier that one of them wins
still takes exactly one RE of the stream, and the stream is read in subcarrier
order within a layer and in layer order within a symbol.

Each stream's REs for one symbol start on a new beat. At the end of a symbol the
unused REs of a partly used last beat are dropped, and the next symbol's REs of
that stream start with the next beat.

At most eight descriptors may be live in any aligned group of four subcarriers
(``4g`` to ``4g+3``). A descriptor is live in group ``g`` when it starts at or
before ``4g+3`` and ends at or after ``4g``. Descriptors are taken in sorted order.
One whose group arrives while eight earlier descriptors are live in that group is
dropped whole: it covers nothing and takes no RE, ``ERROR.no_slot`` is set and
``REJECT_COUNT`` counts it. A dropped descriptor is not live in any group.

Credits and stream flow
-----------------------

Every stream has a FIFO of 128 beats. The modulation mapper's credit count per
stream is zero after reset. Once the block's core reset has ended, the block
returns 128 credits on every stream, one pulse a cycle on each bit of
``strm_credit``, all streams together. After that each pulse returns the credit
of one beat that has left the FIFO's storage. The mapper spends one credit per
beat and must not send a beat without one. A beat without credit is dropped and
sets ``ERROR.overrun``.

``rst_n`` may rise only once the mapper has left reset and counts credits, at
power-up and in every recovery. The block does not repeat the 128 initial credits.

The sweep issues a group of four subcarriers only when every winning stream holds
the REs it takes. Otherwise it waits, and every cycle in which a winning stream
lacks REs counts once in ``UNDERFLOW_COUNT``, also when output space is missing
at the same time. Cycles that wait only for output space, for a descriptor's
admission or for the fetch queue are not counted.

Descriptor intake and errors
----------------------------

Descriptors of a symbol fill one of two banks. The last flag closes the bank, and
``desc_ready`` stays high while a free bank remains, so the next symbol can be
written while the current one plays. The intake takes at most one descriptor a
cycle.

A descriptor is rejected, and not stored, for the first of these causes that
applies. Its last flag still closes the symbol.

.. list-table::
   :header-rows: 1

   * - Cause
     - ERROR bit
   * - start above 3,275
     - 0, ``start``
   * - length zero
     - 1, ``length``
   * - start + length above 3,276
     - 2, ``end``
   * - the layer already holds ``DESC_PER_LAYER`` descriptors
     - 3, ``full``

These errors and a dropped descriptor leave the streams out of step with the
modulation mapper. The host recovers by resetting the block and the mapper. The
L1 scheduler must then abandon the symbol it was sending and restart with the
first descriptor of a symbol.

Registers
---------

The register port is a four-phase handshake synchronous to ``reg_clk``. The host
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` and holds them
until ``reg_ack`` rises. For a read ``reg_rdata`` is valid while ``reg_ack`` is high.
The host then drops ``reg_req`` and the block drops ``reg_ack``, after which the next
access can start. ``reg_addr`` is a byte address; bits 1:0 are ignored. Reads of an
unmapped address return zero and writes to it are ignored, but still acknowledged.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5245_4D01
   * - 0x004
     - ``CONFIG``
     - RO
     - bits 5:0 ``DESC_PER_LAYER``
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 a bank can take descriptors (empty or partly filled), bits 2:1
       bank 1 and bank 0 hold a symbol, from the last flag that closes it until
       the bank is released, bit 3 the sweep is running, from a symbol's first
       group until its last group is decided, before its last beats have left
   * - 0x00C
     - ``ERROR``
     - RW1C
     - sticky: bit 0 ``start``, 1 ``length``, 2 ``end``, 3 ``full``, 4 ``no_slot``,
       5 ``overrun``
   * - 0x010
     - ``SYMBOL_COUNT``
     - RO
     - symbols completed, wraps
   * - 0x014
     - ``UNDERFLOW_COUNT``
     - RO
     - cycles the sweep waited for stream REs (see Credits and stream flow),
       wraps
   * - 0x018
     - ``ACCEPT_COUNT``
     - RO
     - descriptors stored, wraps
   * - 0x01C
     - ``REJECT_COUNT``
     - RO
     - descriptors rejected at intake or dropped in the sweep, wraps
   * - 0x020
     - ``SCRATCH``
     - RW
     - 32 bits, no function

Bits that the table does not list read as zero. All registers are in the
``clk`` domain and are cleared by the core reset.

Resets
------

Each domain has one active-low reset. Both edges of each reset are synchronized
into each clock that uses it by a plain two-flop synchronizer, and the logic behind
it takes reset synchronously. Assertion therefore reaches the logic two to three
cycles after the pin. A reset pulse must last at least four ``reg_clk`` cycles
(40 ns). Between two pulses the pin must stay high for at least as long. In
``test_mode`` each synchronizer is bypassed by its pin.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Clears the core: banks, sort network state, sweep, FIFOs, output queue,
       registers and counters. While it holds, ``desc_ready``, ``re_valid`` and
       ``strm_credit`` are low and stream beats are dropped. After it ends the
       block returns 128 credits per stream. A register access that meets the core
       in reset waits, and is performed once the reset has ended.
   * - ``reg_rst_n`` alone
     - Clears the register port front end and the core half of the handshake.
       ``reg_ack`` is low while it holds. An access in progress is abandoned: a
       write has been performed exactly once or not at all, and the host must
       start again. The core keeps running.
   * - both
     - Both of the above.

Test
----

All flops are on 17 scan chains, 16 on ``clk`` and one on ``reg_clk``, so no chain
mixes clocks. Scan flops are SDFHx1 cells, which have only an inverted output, so
each chain inverts at every flop. In shift mode both clocks run at 10 ns with
``scan_en`` and ``test_mode`` held at 1. Clock gates are ICG cells (ICGx1 in the
``clock_gate`` wrapper, resized to ICGx4 by the clock-tree stage) whose test
enable is driven by ``test_mode``. Registers behind a clock gate have no hold
multiplexer of their own, so they are clocked on every edge while ``test_mode`` is
high, and the block must be reset after a scan test. Each synchronizer is a pair
of flops inside ``sync_cell``, and no chain ends on a first stage.

Spare cells
-----------

The block carries spare cells so that a later functional fix can be made in the
metal layers alone. ``flow/scripts/spare_cells.tcl`` places them after global
placement and before the scan stitch, on a grid of 12 x 6 points over the core.
A grid point is left out where its group would come within 3 um of the core
edge, the keep-out or a macro, which leaves 43 groups spread over the whole
core. Each group is two rows high and holds two spare scan flops and a tie cell
in the lower row and eight gates in the upper one.

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - Count
   * - inverter
     - INVx2
     - 43
   * - buffer
     - BUFx2
     - 43
   * - NAND2, NOR2
     - NAND2x1, NOR2x1
     - 43 each
   * - AOI22, OAI22
     - AOI22x1, OAI22x1
     - 43 each
   * - XOR2, XNOR2
     - XOR2x2, XNOR2x2
     - 43 each
   * - scan flop
     - SDFHx1 (LVT), the block's own
     - 86
   * - tie-low
     - TIELO, one per group
     - 43

The 344 gates and 86 flops are 0.65% of the block's 65,813 cells of run 15.
Over four columns and two halves of the core, west to east, the south half
holds 90, 80, 50 and 30 of them and the north half 30, 70, 50 and 30. The macros
fill most of the east column and the north-west quarter, so those hold fewer.

Every gate input and every spare flop's D is tied to the group's tie cell, and
the gate outputs are open. The gates and tie cells are dont_touch, so that
repair and the ECO round neither use nor remove them, and their supply pins are
connected before, because ``global_connect`` skips a dont_touch cell. The spare
flops are not dont_touch, because the tree builder skips a dont_touch sink.
Their clock pins are on ``clk`` before the tree is built, so each ends up on a
nearby leaf, and the scan stitch takes them into chains 0 to 15 with SI and SE
like every other flop. Those chains therefore hold 1,000 or 1,001 flops, and
the scan checks and the clock figures count the spare flops.

A fix takes the cells of the nearest group. A gate's inputs are lifted off the
tie net and wired, with its output, to the logic being changed. A new register
uses a spare flop: its D moves from the tie net to the new logic and its QN
also drives the new loads, while CLK, SE and the chain through SI and QN stay
as they are, so the chains keep their order and length. Cells and their places
do not change, only metal and vias.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``desc_intake``
     - registers the descriptor port, checks each descriptor, counts slots per
       layer, writes the fill bank, closes it on the last flag, keeps the two
       banks' state and counts
   * - ``desc_buffer``
     - four fakeram_256x64 macros as two banks of two; layer L of a bank lies in
       macro L mod 2 at address {L[3:1], slot}
   * - ``layer_loader``
     - reads the next layer's descriptors from the playing bank, one a cycle, and
       builds the sort records {invalid, start, slot}
   * - ``sort_network``, ``compare_exchange``
     - Batcher odd-even merge sort of the records, one register per comparator
       level, pruned to ``DESC_PER_LAYER`` lanes
   * - ``desc_fetch``
     - re-reads each payload in sorted order from the playing bank's other macro
       into an eight-entry queue, ending each layer with a sentinel
   * - ``resolver``
     - eight live descriptor slots, four subcarriers a cycle, winner per lane,
       stream consumption, admission of one descriptor a cycle
   * - ``stream_intake``
     - registers the stream port, carries beats east in two stages and credits
       west, drops a beat without credit
   * - ``stream_fifo`` (8)
     - two fakeregfile_128x64 macros per stream, 128 beats, four beats of read
       prefetch, a head window of the next four REs, credit pulses
   * - ``gather_xbar``
     - picks each lane's RE: first the offset inside each stream, then the stream
   * - ``re_output``
     - eight-entry output queue with space credits to the resolver, output and
       skid registers on ``re_ready``
   * - ``reg_port``, ``reg_cdc``, ``rem_regs``
     - register port front end, handshake crossing, core registers and counters
   * - wrappers
     - ``sram_256x64``, ``sram_128x64_1r1w``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Port lists are those of ``rem_top``'s instances. All core units use ``clk`` and the
synchronous active-low ``rst_n`` from ``u_core_reset``. A "pulse" is high for one
cycle per event.

Bank handover. ``desc_intake`` fills bank 0 first and then alternates. It writes
with ``wr_en``, ``wr_bank``, ``wr_layer``, ``wr_slot`` and ``wr_data`` (the
descriptor as received). ``bank_closed[b]`` is high from the close of bank b until
``release_valid`` with ``release_bank == b``. ``load_count`` and ``load_symbol``
give, for ``load_bank`` and ``load_layer``, the number of stored descriptors and
the symbol number, combinationally from registers. ``fill_open`` is high while a
bank can take descriptors.

Descriptor reads. ``desc_buffer`` answers ``load_req`` and ``fetch_req`` with read
data valid in the third cycle after the request (a request in cycle t gives data in
cycle t+3). The loader reads macro ``load_layer mod 2`` and the fetcher the other
macro of the same bank, or any macro of the other bank, so two reads never meet on
one macro, and writes only go to the bank that is not playing.

Sort. ``layer_loader`` plays bank 0 first and alternates after layer 15, and starts
a bank only while ``bank_closed`` says it is closed. It presents all records at
once with a ``sort_valid`` pulse. Unused lanes carry {1, 0, lane}, so every
record is distinct and the order is fixed. ``sort_tag``
is {symbol[3:0], bank, layer[3:0]}. ``sort_network`` gives the records in
ascending order of the whole 18-bit record with an ``out_valid`` pulse after one
cycle per comparator level, and holds them until the next wave. The loader starts
the next layer only after ``list_taken`` (a pulse from ``desc_fetch``) for the
previous one, so one wave at most is in the network or waiting at its output.

Fetch queue. ``desc_fetch`` takes a waiting list when it has finished the reads of
its current one, and pulses ``list_taken``. It reads the valid slots in sorted
order and puts each payload into the queue as start, end (start + length - 1),
stream, mask and priority, with the layer and symbol. After the last one of a
layer it puts a sentinel entry (``queue_sentinel``, start 4,095). After the reads
of layer 15 of a bank, when that layer's sentinel lands in the queue, it pulses
``release_valid``. ``queue_valid`` shows the head, and ``queue_pop`` from the
resolver removes it in the same cycle. The resolver pops a sentinel as soon as it
reaches the head and keeps the next layer's entries waiting until group 818 has
issued, so the next layer lines up without a lost cycle.

Decision pipeline. From decision to pin one beat passes five registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Unit
   * - D0
     - decision: ``issue_valid``, ``lane_hit``, ``lane_stream``, ``lane_offset``,
       ``pop_count``, ``symbol_end``, ``issue_layer``, ``issue_symbol``
     - ``resolver``
   * - D1
     - ``head_res`` of each stream, the four REs at its read position before the
       D0 group's pops; the pops are then applied
     - ``stream_fifo``
   * - D2
     - per lane, the REs of the lane's stream that it can need (lane k can only
       take offsets 0 to k, so 10 REs in all)
     - ``gather_xbar``
   * - D3
     - per lane, the RE at the lane's offset, or zero
     - ``gather_xbar``
   * - D4
     - output queue entry
     - ``re_output``
   * - D5
     - ``re_data`` port register
     - ``re_output``

Picking the stream first and the offset second keeps the D2 register at 320 bits
instead of 1,024.

``lane_offset`` of lane k is the number of lanes below k in the same group that
take an RE from the same stream. ``pop_count`` of stream s is the number of REs
that the group takes from s (0 to 4). ``symbol_end`` marks the last group of layer
15. With it each FIFO, after the group's pops, skips the rest of a partly used
beat.

Stream words. ``stream_fifo`` pulses ``word_ready`` once for each beat whose four
REs will be readable at its head from the next cycle on. The resolver adds four REs
to its count of stream s for each pulse, and the decision it registers in that
same cycle may already use them, because the decision reaches the FIFO head one
cycle later. At ``symbol_end`` the resolver drops the rest of a partly used beat from its
count in the same way as the FIFO. ``credit_return`` pulses once for each beat that
leaves the FIFO's storage, and 128 times, one a cycle, after reset.

Output space. The resolver starts with eight output credits, spends one for each
issued group and gets one back for each ``out_credit`` pulse, which ``re_output``
gives when an entry leaves its queue. So ``re_ready`` never stalls the pipeline.

Floorplan
---------

The die is a 2:1 rectangle sized for a starting utilization of 53%, counted as
standard-cell and macro area over the core area less the 225 um2 keep-out. At the
RTL freeze the netlist holds 10,033 um2 of standard cells after the scan flop swap
and 7,303 um2 of macros (run 4), so the core needs
(10,033 + 7,303) / 0.53 + 225 = 32,934 um2. The core keeps a margin of four rows
(1.08 um) to the die on every side, and the die height is a whole number of
0.27 um rows. The smallest such 2:1 die is 482 rows high, because 481 rows give a
core of only 32,896 um2.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - die
     - 260.28 x 130.14 um, 33,872.8 um2
   * - core
     - 258.12 x 127.98 um at (1.08, 1.08), 33,034 um2
   * - utilization at the floorplan
     - 17,336 / (33,034 - 225) = 52.8% (runs 4 and 6)
   * - utilization after detailed placement, after the clock tree
     - 53.6%, 58.2% (run 6)

The outline is fixed from the RTL freeze on, and the floorplan takes these figures
as given. The specification's limits hold the die area as a goal between 33,872
and 33,873 um2, so a changed outline fails sign-off.

Macros and keep-out
~~~~~~~~~~~~~~~~~~~

The data flows from the west and north edges to the east edge, and the macros
are placed for it. Positions below are those of run 6's floorplan. Every macro
sits on the M4 track grid, because its pins lie on M4 every 48 nm and a
row-snapped position puts them between tracks (run 5).

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - stream FIFO macros (16 fakeregfile_128x64, 8.36 x 33.6 um)
     - two rows of four stream pairs in the east 40% of the core (x 155.95 to
       259.19 um), the north row flush with the core's north edge (y 95.33 to
       128.93 um) and the south row with its south edge (y 1.10 to 34.70 um)
   * - one stream pair
     - a slot of 25.812 um (478 sites, a quarter of 40% of the core width). The
       low half is mirrored (MY) and the high half is R0, so both pin edges face
       a channel of 25.812 - 2 x 8.36 = 9.092 um.
   * - FIFO band
     - the 60.6 um between the two rows, next to the east edge, holds the FIFO
       heads, the crossbar, the output queue and the RE port registers
   * - descriptor macros (4 fakeram_256x64, 16.72 x 42.0 um)
     - along the north edge of the west third (86.04 um), y 86.98 to 128.98 um,
       as two facing pairs (MY and R0). Each pair has a 6.39 um pin channel, a
       third of the 19.16 um that the macros leave, and the gaps are 2.13 um.
   * - keep-out for the process and thermal monitor
     - 15 x 15 um centred at (104.11, 65.07) um, 40% of the die width from the
       west edge at mid-height. It holds a placement blockage and routing
       blockages on M1 to M5, where the power grid stops too, and blockages
       for signal wires on M6 and M7. The M6 to M9 straps cross it.
   * - monitor corridor
     - x 102.768 to 103.920 um, from the keep-out's south edge (y 57.57 um)
       to the die's south edge, with blockages for signal wires on M6 and M7
   * - rows and taps
     - rows stop 1 um from every macro and are cut around the keep-out, with
       taps every 25 um and end caps at every row end
   * - pins
     - ``strm_*`` west, ``re_*`` east, ``desc_*`` north over the descriptor
       macros, ``reg_*``, ``reg_clk`` and ``reg_rst_n`` north between the
       descriptor macros and the FIFO band, ``clk``, ``rst_n``, ``scan_*`` and
       ``test_mode`` south
   * - routing
     - signals on M2 to M7, M8 and M9 for supply only

The farthest FIFO pair is about 120 um from the crossbar, which is about 80 ps of
buffered wire after the 240 ps derated macro read, and the keep-out lies west of
the FIFO band, out of the way of the 1,024 read-data bits. The stream beat is
registered at the west edge and carried east in two more stages below the
keep-out.

The monitor in the keep-out needs 16 signal wires and its supply. Its signals
leave on M7 through a corridor to the south edge. The north and south edges are
equally near, but the register port's pins sit on the north edge right above
the keep-out, while the south edge has no pins between x 65 and 123 um, and in
run 15's routed block 38 nets crossed the south strip on M6 against 57 on the
north one. The corridor is 18 M7 tracks of 0.064 um (1.152 um), the 16 signals
and a free track at each side, which keeps a signal wire 0.080 um from the
corridor's side, more than the 0.072 um that M7 needs next to wide metal. It
lies in the 2.156 um gap between the M7 straps at x 101.708 to 102.252 um (VDD)
and 104.408 to 104.952 um (VSS), so no M7 strap runs inside it, and the
horizontal M6 straps cross it. flow/scripts/floorplan.tcl places it from the
strap pattern of flow/scripts/pdn.tcl, and the floorplan check fails if a strap
enters it.

The blockages on M6 and M7 keep out the block's signal wires only. The power
grid keeps every strap whole across the keep-out and the corridor, and the
monitor connects to them. pdngen cuts its straps at any obstruction, so the grid
script lifts these blockages while pdngen runs, and the grid is then the same
shape for shape as run 15's. In a build through global route the corridor cost
no overflow and 0.12% more wire, and the block's M6 crossings moved to M4.

Power
-----

The block's power is the one that the sign-off power check reports for run 39,
the sign-off of release 1.1.3, and for run 34, that of release 1.1.2, whose
table is the same. The check runs the workload on the final netlist
at the signed-off periods and computes the power at the typical corner with the
extracted parasitics. It reports 162.92 mW (release 1.1.1, run 31: 163.45 mW;
release 1.0.1, run 16: 163.0 mW). Its instance table adds up to 130.92 mW, and
the sign-off command adds 32.0 mW for the macros, which is the statement of
work's allowance of 1.5 mW for each of the 16 1R1W macros and 2.0 mW for each
of the four 256x64 macros. The allowance comes on top of the 109.95 mW that the
macros' own Liberty views give in the table, so the macros account for
141.95 mW. Both macro figures rest on abstract, typical-only models, and the
total is an estimate. Release 1.1 aims at less than 163.0 mW; release 1.1.2
meets it by 0.08 mW. Against run 31 the clock buffers draw 0.50 mW less, the
352 dummy loads that the hold-trim stage makes INVx1 (see Clock tree,
Structure, step 2), and the hold cells made smaller about 0.01 mW less (run 32
without them: 162.93 mW). Against run 16 (163.01 mW) the taps of the tree
plan, the clock nets and the 86 spare flops still draw about 0.4 mW more.

We split the total by part of the design from the check's report and its
instance table. Macros are the ``fakeregfile_128x64`` and ``fakeram_256x64``
instances, clock gates the ICG cells, and registers the scan flops, spare flops
included. Clock buffers are the cells that the clock-tree stage and the flow
name ``clkbuf*``, ``clkload*``, ``delaybuf*``, ``macro_clock_buffer*``,
``port_clock_delay*``, ``gate_clock_delay*`` and ``*_root_buffer``. The
switching power of a net is counted at its driver, so the clock nets are the
switching power of the clock buffers and gates, and the rows of registers and
other logic include the nets that they drive. A register's internal power
includes the energy at its clock pin. Leakage stands in rows of its own. The
rows are rounded so that they add up to the total.

.. Generated by checks/power_breakdown.py from run 39's sign-off report and power instance table (run 34's gives the same)


.. list-table::
   :header-rows: 1

   * - Part
     - Instances
     - Power (mW)
     - Formed from
   * - SRAM macros, Liberty models
     - 20
     - 107.37
     - internal and switching power of the macro instances
   * - SRAM macros, allowance
     - 20
     - 32.00
     - added by the sign-off command, 16 x 1.5 mW and 4 x 2.0 mW
   * - Clock buffers
     - 3,887
     - 3.33
     - internal power of the clock-tree buffers, inverters and loads
   * - Clock gates
     - 64
     - 0.04
     - internal power of the ICG cells
   * - Clock nets
     -
     - 3.46
     - switching power of the clock buffers and gates, that is of the nets they drive
   * - Registers
     - 16,129
     - 8.29
     - internal and switching power of the scan flops
   * - Other logic
     - 45,760
     - 5.76
     - internal and switching power of every other cell
   * - Leakage, macros
     - 20
     - 2.58
     - from the macros' Liberty views
   * - Leakage, standard cells
     - 65,840
     - 0.09
     - all standard cells
   * - Total
     -
     - 162.92
     - the sign-off report's power_mw

Of the table's 130.92 mW, 119.39 mW is internal power, 8.86 mW switching and
2.67 mW leakage (sums of the instance table of run 39). The check's report
also groups the power as clock, sequential, combinational and macro, with
leakage in each group; for run 39 these are 6.85, 8.34, 5.78 and 141.95 mW.
Glitches are not counted, because the workload's activity comes from a
simulation without cell delays.

Power grid
----------

The grid is a mesh that runs from the standard-cell rails on M1 and M2 up to
straps on M9, and the M9 straps are the block's supply pins. Current enters at
the M9 pins, spreads along M8, and goes down through M7, M6 and M5 to the rails
and to the M4 supply pins of the macros. M1 to M5 stop at the keep-out, and M6
to M9 cross it and the monitor corridor whole. flow/scripts/pdn.tcl builds the grid with pdngen and checks both
nets with check_power_grid.

Current budget
~~~~~~~~~~~~~~

The budget is the workload's power at the typical corner, plus the allowance of
1.5 mW for each 1R1W macro and 2.0 mW for each 256x64 macro. The macros' own
share comes from their typical-only Liberty views, so these figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Load
     - Power
     - Current per rail at 0.7 V
     - Density
   * - 16 stream FIFO macros (6.1 mW workload + 1.5 mW each)
     - 121.5 mW
     - 10.9 mA each
     - 39 uA/um2 over 281 um2
   * - 4 descriptor macros (3.1 mW workload + 2.0 mW each)
     - 20.4 mW
     - 7.3 mA each
     - 10 uA/um2 over 702 um2
   * - standard cells
     - 21.3 mW
     - 30 mA
     - about 1 uA/um2 on average
   * - total
     - 163.3 mW
     - 233 mA
     -

Three quarters of the current goes into the FIFO macros, so the FIFO rows set
the grid. A FIFO macro draws about 30 times the average current density of the
logic.

The limit is 2% of 0.7 V (14 mV) per rail. We design for about 1.5% (10.5 mV),
because the SoC's own grid takes a share of the same limit and the macro power
is an estimate.

Sizing rule
~~~~~~~~~~~

Straps of width w at a pitch p per net on a layer of sheet resistance rho act as
a sheet of rho x p / w along their direction. A region drawing J per um2 between
two feeding lines L apart drops J x (rho x p / w) x L\ :sup:`2` / 8 at its middle.
Each layer is fed by the layer above, so L is the pitch of the layer above. A via
array of n cuts has the cut resistance divided by n. The resistances are the
kit's values, for example 0.401 ohm/sq on M7 to M9, 0.38 on M6, 0.463 on M5,
11.8 ohm per V4 or V5 cut and 8.2 per V6 or V7 cut.

For example, M8 at 1.6 um every 5.4 um is a sheet of 0.401 x 5.4 / 1.6 = 1.35
ohm/sq. Between M9 pins 10.8 um apart, a FIFO macro's 39 uA/um2 drops
39e-6 x 1.35 x 10.8\ :sup:`2` / 8 = 0.76 mV on M8.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch per net
     - Share of the layer
     - Reason
   * - M1, M2
     - 0.018 um
     - every row
     - rails
     - follow the cell rows
   * - M5, core
     - 0.12 um
     - 4.32 um
     - 6%
     - every row segment between two macros meets a strap of each net
   * - M5, over each macro
     - 0.12 um
     - 2.16 um
     - 11%
     - crosses the macro's M4 pins (every 0.768 um per net) with 2 V4 cuts each
   * - M6
     - 0.288 um
     - 5.4 um
     - 11%
     - run 6 routed 80 mm of signals on M6, 21 mm of them over the macros, so
       M6 stays as it was
   * - M7
     - 0.544 um
     - 5.4 um
     - 20%
     - feeds M6 every 5.4 um, which the FIFO macros need. Run 6 routed only
       6 mm of signals on M7.
   * - M8
     - 1.6 um
     - 5.4 um
     - 59%
     - no signals. The straps leave 1.1 um between them, against 0.5 um of
       wide-metal spacing.
   * - M9 (pins)
     - 1.6 um
     - 10.8 um
     - 30%
     - no signals, 24 pins of each net across the whole die

VDD and VSS straps are evenly interleaved on M7, M8 and M9. The core M6 and M7
straps cross the macros, and only M5 has a grid of its own there. M2 to M6 take
the same share as in run 6. On run 6's routing, the new M7 straps lie over 1.3
mm of its 6.1 mm of M7 signal wire, which the router moves in the next run.

The estimate over one FIFO macro, with these layers, is below. Layers and vias
not listed add less than 0.1 mV each.

.. list-table::
   :header-rows: 1

   * - Part of the path
     - Estimate
   * - M8, fed by M9 pins 10.8 um apart
     - 0.8 mV
   * - M7, fed by M8 5.4 um apart
     - 0.6 mV
   * - M6, fed by M7 5.4 um apart
     - 1.0 mV
   * - M5 macro straps, fed by M6 5.4 um apart
     - 1.2 mV
   * - V6, about 9 crossings of 28 cuts
     - 0.4 mV
   * - V5, 4 straps x 6 crossings of 2 cuts
     - 2.7 mV
   * - V4, 4 straps x 44 pins of 2 cuts
     - 0.4 mV
   * - total
     - 7.1 mV (1.0%)

The grid of run 6 had M7 every 10.8 um and M8 and M9 every 21.6 um. The same
rule gives about 30 mV on M7 and M8 alone over a FIFO macro. That overestimates,
because the macros fill only two thirds of their row, but it shows where the
26 to 28 mV that run 6 measured came from. Its peak was at the east FIFO macro,
where the last VDD pin ended 15 um short of the macro's east edge.

Via arrays
~~~~~~~~~~

pdngen fills every crossing with the largest array that fits. M6 to M7 uses a cut
pitch of 0.078 um (4 x 7 cuts on a 0.288 x 0.544 crossing), because the default
arrays break the deck's V6 spacing. M8 to M9 uses 0.114 um (14 x 14 cuts), for
the same reason on V8. M7 to M8 keeps the default (21 x 7 cuts). M5 to M6 gets 2
bar cuts from the kit's wide power via rule, and this is the largest single
term of the estimate.

Supply pins
~~~~~~~~~~~

Each net has 24 M9 pins, 1.6 um wide and 10.8 um apart, with the two nets 5.4 um
apart. The first VSS pin is centred 3.24 um from the west edge and the last VDD
pin 3.24 um from the east edge, so no point of the die is more than 8.6 um from
a pin of either net. Both nets have a pin above each of the outer FIFO macros.

Measured drop
~~~~~~~~~~~~~

Run 6's own drop comes from its sign-off. The other figures were measured
with the sign-off IR check on a test database, which is run 6's routed layout
with its supply wiring and pins removed and the grid rebuilt by the commands of
pdn.tcl. The power is the workload's 163.3 mW in every case.

.. list-table::
   :header-rows: 1

   * - Grid
     - VDD
     - VSS
     - Peak
   * - run 6 (M7 10.8 um, M8 and M9 21.6 um)
     - 3.76% (26.3 mV)
     - 4.05% (28.3 mV)
     - g_stream[3].u_stream_fifo.u_high.u_macro on both, at (255.0, 112.3) um
       on VDD and (255.0, 111.9) um on VSS
   * - this grid
     - 0.92% (6.4 mV)
     - 0.77% (5.4 mV)
     - macro_clock_buffer_18 on both, at (63.5, 128.8) um on VDD and
       (63.5, 128.5) um on VSS
   * - this grid with M6 every 2.7 um and M7 every 4.32 um over each macro
     - 0.93% (6.5 mV)
     - 0.76% (5.3 mV)
     - macro_clock_buffer_18 on both
   * - this grid with M5 every 1.08 um over each macro
     - 0.91% (6.4 mV)
     - 0.77% (5.4 mV)
     - macro_clock_buffer_18 on both

The worst FIFO macro drops 5.5 mV on VDD and 4.6 mV on VSS, against 7.1 mV
estimated. The peak of both rails is a BUFx12f clock buffer in the top row of
the pin channel between descriptor macros 2 and 3. The channel is 6.4 um wide and
has one M5 strap of each net, near its east side, so the buffer at the west end
of the row is fed over about 3 um of rail. On VDD the rails add 2.6 mV there to
the 3.8 mV of the grid above.

Both variants lower the worst FIFO macro to about 4 mV, but not the peak. The
first takes M6 over the macros, where run 6 had 5 mm of signal wire under the new
straps, and the second takes M5 there (1.2 mm). So the grid keeps M5 and M6 as
they were.

Timing budget
-------------

At 904 ps, 27 ps of setup uncertainty and 5% derates on cells and nets leave
about 780 ps for clock-to-output, logic, wire and setup. The macros have a
typical view only and carry a 10% derate, so their 218 ps clock-to-output counts
as about 240 ps. Every macro pin connects straight to a flop.

Port budgets count from the mean clock arrival at the port registers, so the
insertion delay cancels, and port registers must sit within 30 ps of that mean.

.. list-table::
   :header-rows: 1

   * - Interface
     - Outside
     - Left inside the block
   * - descriptors
     - 410 ps each way
     - 904 - 410 - 27 = 467 ps
   * - stream data and credits
     - 360 ps each way
     - 517 ps
   * - REs, and ``re_ready``
     - 450 ps each way
     - 427 ps, one gate and a fanout of about 140 for ``re_ready``
   * - register port
     - 5 ns each way of ``reg_clk``
     - 4.97 ns
   * - test ports in shift
     - 4 ns each way of 10 ns
     - 5.97 ns

Each stage of the flow repairs setup with a written margin: 80 ps after
placement, 60 ps after the clock tree and 20 ps after global route. The steps
between them are what each later stage may take from a path: 20 ps for the clock
tree, 40 ps for global routing's wires against the placement estimates, and
20 ps for detailed routing and extraction. The clock-tree margin also bounds the
slack that any endpoint may lose from the clock tree to extracted routing.

Hold is timed at SS and FF with 8 ps of uncertainty, and it must end at +5 ps
or more at sign-off, because hold inside a block reads 4 to 6 ps worse in flat
timing at the next level. Sign-off read hold 3.1 ps worse at SS than the ECO
round's own timing in runs 15 and 16, so the ECO round repairs hold to 8 ps on
the extraction that sign-off also uses. Global route repairs to 8 ps on its
parasitics and the clock tree to 10 ps on its own global-route estimate, so that
a later stage repairs only what its better parasitics show clearly short.
OpenROAD's hold repair inserts one cell type throughout, the one with the most
hold delay per area that it may use, HB4xp67 here (about 75 ps at SS), and each
such cell costs 60 ps or more of setup at SS on every path behind it. So hold
is repaired before the clock-tree snapshot on the best estimate that stage can
make (run 12), and after the snapshot the repair may use HB1xp67 alone (13 to
15 ps at FF, 22 to 28 ps at SS), so that a small miss costs a small part of the
setup slack (run 15).

The ECO round repairs on its own extraction, but a net that its repair splits
is timed on estimated parasitics until it is routed again. In run 20 a hold
cell on one load of a descriptor macro's address register took the long wire
off that register's output net, and the macro's ``addr_in[2]`` went from
+12.7 ps to +3.8 ps at FF after the round, which had reported +8.0 ps (run
24). So when the round's new extraction shows hold under 6 ps (+5 ps at
sign-off and 1 ps for the difference between the two timers), the ECO stage
runs a second round from it. In release 1.1 that round repaired with
``repair_timing`` as the first one does; run 24 shows that this cannot reach
such an endpoint, since ``repair_timing`` times the nets it tries on the same
estimate (release 1.1 signed off at +4.45 ps, run 26). From release 1.1.1 the
second round gives each endpoint under the 8 ps margin one HB1xp67 of its own
at the pin, where its setup slack pays for it (``repair_hold_at_pins``, run
27). In release 1.1.1 (runs 30 and 31) it put seven cells at seven pins, five
of them a FIFO macro's write mask, and sign-off reads +8.0 ps at FF in both
modes; ``checks/eco_cells.tcl`` finds one ECO cell per pin (73 on 73). In
release 1.1.2 the round starts from the hold-trim stage's database; its second
round again put seven cells at seven pins, sign-off reads +8.0 ps at FF, and
the check finds 85 ECO cells on 85 pins (run 34).

.. list-table::
   :header-rows: 1

   * - Stage (run 6)
     - Setup at SS
     - Hold at SS, FF
   * - detailed placement
     - -3.4 ps
     -
   * - clock tree
     - -13.1 ps
     - +17.3 ps, +4.1 ps
   * - global route
     - +14.7 ps
     - +18.0 ps, +9.7 ps
   * - detailed route, extracted
     - +8.9 ps
     - -1.0 ps, +1.0 ps

From the clock tree to extracted routing, run 6 lost at most 158.6 ps of slack on
an endpoint, and 492 endpoints lost more than 60 ps, all of them scan inputs that
kept over 500 ps of slack.

Crossings between ``clk`` and ``reg_clk`` and the two reset pins are bounded by
``set_max_delay`` of one ``clk`` period (904 ps) with the hold check removed. Each
crossing is a two-flop synchronizer or data held stable under one.

Clock tree
----------

Each clock has one tree. The tree of ``clk`` drives 16,004 registers (86 of them
spare flops), 64 clock gates and the 20 macros, and the tree of ``reg_clk``
drives 125 registers under the north edge. The two clocks are asynchronous, so
their trees are not balanced against each other.

Targets
~~~~~~~

Three budgets set the targets for ``clk``. They are measured at SS, where the
derates count most, over every register sink, gated or not.

* Insertion at most 300 ps. The 5% derates make two registers that part at the
  root pay 10% of the insertion that they do not share, in setup and in hold
  alike. At 300 ps that is 30 ps, the most a path between distant registers can
  give up next to the 60 ps setup margin that the tree stage keeps.
* Skew at most 40 ps. A path pays the skew between its two registers on top of
  the derate share, so a path between the earliest and the latest register
  loses up to 40 + 30 = 70 ps. Paths between neighbours share their leaf or the
  level above it and pay a few ps.
* Port registers within 22 ps of the mean at the tree, which leaves 8 ps of the
  30 ps that the port budgets assume for the change that routing brings.

Hold sets what the skew costs in cells. In the kit's FF Liberty an LVT SDFHx1
changes QN no sooner than 26.8 ps after its clock, or 25.5 ps with the early
derate. A flop that feeds the next one directly (a scan input, a synchronizer,
a sort-level copy) must cover the 8 ps of hold uncertainty and the tree's
10 ps hold margin, which leaves 7.5 ps for the skew, the derate share and the
capturing flop's hold time. Run 18's census of run 15 found no hold cell on a
hop whose two flops share a leaf, so every such hop that captures later than it
launches takes one or two cells. The macros need 50 ps of hold, which a macro
clocked with its registers covers only with about 33 ps of delay on every
input.

Structure
~~~~~~~~~

``flow/scripts/cts.tcl`` builds the tree in this order.

1. The 64 clock gates are resized from ICGx1 to ICGx4. As ICGx1 their stage took
   45 ps at SS with a 51 ps output slew into the subtree in run 15.
2. The macro clock pins are taken off the net, and the builder makes one tree
   per clock from LVT BUFx12f, with BUFx8 leaves and clock wires estimated on
   M5. Clock nets are routed on M4 to M7. The builder evens out the load of
   its leaf nets with dummy loads, cells whose outputs drive nothing; where it
   takes a BUFx8 for one, the BUFx8 stays in this stage. Release 1.1's 352
   such dummy loads drew 0.52 mW (run 26), 1.49 uW each against 0.07 uW for an
   INVx1 (0.64 fF of input against 0.88 fF). Made INVx1 in the tree stage (run
   28), they moved the register clock spread by 0.1 ps, but the stage's setup
   and hold repair took another course: 2,658 hold cells against 2,300 and
   +18.1 ps of setup at global route against +23.7 ps. From release 1.1.2 the
   hold-trim stage after detailed routing makes them INVx1 instead (see Hold
   below), where no repair before it reacts to them; ``clk`` then moved by
   0.6 ps at most (run 32).
3. A BUFx12f goes right at each clock pin (``clk`` south, ``reg_clk`` north) to
   drive the trunk, because the SDC drives the clock ports with a BUFx2.
4. Each macro gets a BUFx12f at its clock pins, first on the parent net of its
   nearest ungated leaf.
5. Clock gates whose registers arrive more than 10 ps before the mean get a
   BUFx4 on their clock pin, and gates whose registers arrive more than 10 ps
   after it move to the net above their leaf buffer, in up to three rounds.
6. Each macro buffer moves to a tap on an upper net of the ungated tree (see
   Macro clocks below).
7. Port registers more than 22 ps early get a buffer on their clock pins, and
   those more than 22 ps late move up one level, in up to three rounds.
8. The scan chains are put in clock order (see Hold below).

.. list-table::
   :header-rows: 1

   * - Part
     - Sinks
     - Built as
   * - trunk
     - the two parts below
     - the root BUFx12f at the ``clk`` pin on the south edge (x 131.4 um), and
       from it one branch to the gate tree and one to the ungated tree
   * - gate tree
     - the 64 ICGx4 clock gates
     - clustered up to four within 84 um into 16 sinks, an H-tree of one level,
       three buffers from the root to a gate
   * - ungated tree
     - about 3,700 registers outside the gates
     - clustered up to 10 within 50 um into 420 leaves, an H-tree of five
       levels, and at its root the builder's delay buffers that balance it
       against the gated registers (five BUFx12f, 16 ps each)
   * - gate subtrees
     - 128 to 421 registers behind each gate
     - clustered up to 30 within 50 um, an H-tree of two to four levels below
       the gate
   * - macro taps
     - the 20 macros (36 clock pins)
     - up to four macro buffers on one BUFx16f tap buffer, beside the driver of
       the chosen upper net

A register behind a gate sees the root buffer, three buffers, the gate and
three or four subtree buffers with the leaf. At SS a loaded BUFx12f takes 25 to
33 ps, the ICGx4 about 25 ps and a BUFx8 leaf 30 to 45 ps, so the gated
registers land near 300 ps, and the builder's delay buffers bring the ungated
ones there too. The structure thus gives a mean near 300 ps, not a latest
register at 300 ps, and it misses that target by the spread above the mean.

The leaves' spread comes from their parents. In run 15 four macro buffers hung
on one level-5 net of the ungated tree, whose wires ran out to four FIFO macros,
and the leaves under it took 65 to 75 ps instead of 30 to 45 ps. They were the
latest registers of the block, up to 379 ps at SS on the tree estimate. With the
macros on tap buffers of their own, the spread on the tree estimate of run 15's
placement fell from 86.5 to 46.4 ps (runs/r19_tree_trials.rst).

.. list-table::
   :header-rows: 1

   * - ``clk`` figure, routed and extracted
     - Target
     - Run 15
     - Run 20
     - Run 30 (release 1.1.1)
     - Run 33 (release 1.1.2)
   * - skew at SS, FF
     - 40 ps at SS
     - 64.7, 56.3 ps
     - 45.2, 36.4 ps
     - 45.2, 37.1 ps
     - 45.8, 37.2 ps
   * - insertion at SS
     - 300 ps latest
     - 297.0 to 361.7 ps
     - 275.1 to 320.3 ps
     - 275.8 to 321.0 ps
     - 275.2 to 321.0 ps
   * - port registers from the mean at SS
     - 22 ps at the tree, 30 ps routed
     - -24.5 to +16.6 ps
     - -18.4 to +14.8 ps
     - -18.6 to +14.5 ps
     - -19.0 to +15.0 ps
   * - hold cells
     - 1,200
     - 2,851
     - 2,668
     - 2,374
     - 2,330 (1,590 HB1xp67)

Both skew and insertion stay above their targets in runs 20, 30 and 33 (the
tree of runs 30 and 33 is release 1.1's, run 25, to the file; in run 33 the
INVx1 dummy loads of the hold-trim stage move the earliest register by
0.6 ps). The structure
above gives a mean near 300 ps, and a latest register at 300 ps needs one stage
less on every path, which the one trial of run 19 that took a stage out of the
gated paths did not give.

Macro clocks
~~~~~~~~~~~~

The SRAM inputs need 50 ps of hold. Rather than a delay cell on each of the
2,636 macro inputs, each macro is clocked ahead of its registers by an offset
of up to 70 ps at SS (about 43 ps at FF), where the setup slack pays for it. An
earlier macro clock costs every input of that macro the same amount of setup at
SS and gives it to the read side. The offset of each macro is the smaller of
70 ps and its worst setup slack at SS over all of its inputs (addresses,
enables, write mask and data) less the tree stage's 60 ps setup margin. Its
buffer then moves to the upper net of the ungated tree whose arrival, plus
60 ps taken for the tap and macro buffers, comes nearest to the mean arrival
less that offset, with the distance to the macro as a tie-break. The stage
prints each macro's offset as built, at SS and FF. Where the offset comes out
short, hold repair puts delay cells on those inputs.

The plan is not met yet. In run 20 the tap and macro buffers took 80 to 110 ps
rather than 60 ps, so sixteen macros came out 9.8 to 37.1 ps ahead of the mean
at SS (1.3 to 19.9 ps at FF) and four FIFO macros up to 16.6 ps behind it.
Moving the taps further up the register tree reached the offsets but made the
registers under them late (run 19). A macro branch of its own from the root
net, with delay buffers to set its arrival, is the next step.

Hold
~~~~

The chains are reordered once the tree exists. Each chain keeps its flops,
grouped by leaf net, and the groups follow one another from the latest arrival
to the earliest, so that a hop between groups captures no later than it
launches. The first and last flops of each chain are port registers in shift
mode. The scan-in hop into the head has no common clock path, so the 5% derates
cost it about 30 ps at SS, and the head comes from flops clocked up to 15 ps
before the mean, the tail from those up to 15 ps after it, each the nearest to
its port. The tree stage repairs hold on its own global-route estimate, with a
10 ps margin and 25 ps of extra hold uncertainty on the chain heads, whose port
wires run up to 100 um and were estimated at twice their routed capacitance in
run 15.

From release 1.1.2 a hold-trim stage (``flow/scripts/hold_trim.tcl``) runs on
the detailed route's extraction, before the ECO round. The tree stage repairs
with HB4xp67 alone, about 35 ps at FF, for misses of a few ps, and on the
routed extraction most of its chains keep more than they need. The stage

1. removes a chain of hold cells where every endpoint behind it keeps 13 ps of
   hold at SS and FF without it (the ECO round's 8 ps and 5 ps for the new
   wire and slew that the estimate leaves out), counting as the chain's delay
   the rise or fall arrival at its load less that at its driver, and taking the
   delays of all chains removed ahead of an endpoint off its slack;
2. makes each remaining HB4xp67 the first of HB1xp67, HB2xp67 and HB3xp67 with
   which the worst hold through its driver's pin stays at 13 ps, or at what it
   was if that was less, and the worst setup there at 5 ps, timed on the
   extraction (every path that the swap changes runs through that pin);
3. makes the tree builder's 352 BUFx8 dummy loads INVx1 (see Clock tree,
   Structure, step 2);

and routes the changed nets again in one incremental pass. On release 1.1.1's
routed database (run 32, and again in run 33) 56 of 2,295 chains go: the hold
census's 1,349 chains "not needed" are counted at 0 ps, and most of them keep
less than 13 ps. 2,113 HB4xp67 become smaller (1,504 HB1xp67, 426 HB2xp67,
183 HB3xp67). The removals' estimate held to within 5 ps on the new
extraction in run 32. The trim lowers the count of hold cells by 56 only, and
their power (0.148 mW for 2,332 hold cells in run 32) is small; the power that
it saves is the dummy loads'.

Technology set-up
-----------------

The flow's ``setup`` stage (``flow/make_tech.py``) writes the technology set-up
into ``build/flow/tech/`` from the installed ASAP7 platform at build time:
``tech.tcl``, which every stage sources, and the Liberty files in ``lib/``. It
copies the kit's cells without change and only removes or restricts. The script
stops when the units or nominal conditions of two merged files differ, or when a
cell that a list names is missing from the platform's cell LEFs. Every later
stage depends on a checksum of its outputs.

.. list-table::
   :header-rows: 1

   * - List
     - Holds
     - What it removes or restricts, and why
   * - merged libraries, ``asap7_<vt>_<corner>.lib``
     - RVT, LVT and SLVT, each at SS, FF and TT, 202 cells each
     - For each threshold voltage and corner the platform's five NLDM files (AO,
       INVBUF, OA, SIMPLE, SEQ) become one library. Not read are the SRAM-Vt
       files, the multi-bit flop files (DFFHQNV2X, DFFHQNV4X, DFFHQNH2V2X) and
       the later SIMPLE RVT FF release (250407), because the older one (211120)
       pairs with the other corners. A template that two files define
       differently is renamed for the second file's cells.
   * - corner sets ``libs_ss``, ``libs_ff``, ``libs_tt``
     - the three merged libraries of a corner and the two macro views
     - Placement reads SS only, and the clock tree and later stages SS and FF.
       The TT set is written too, but no stage of the flow reads it.
   * - macro views
     - fakeram_256x64 and fakeregfile_128x64, Liberty and LEF
     - The platform's typical-only Liberty is copied unchanged. No other macro of
       the platform is read.
   * - synthesis libraries ``synth_rvt_ss.lib``, ``synth_lvt_ss.lib``
     - RVT and LVT at SS, 110 of 202 cells each
     - The merged SS libraries without the synthesis don't-use cells, except
       ICGx1, which the ``clock_gate`` wrapper instantiates. Synthesis maps flops
       to LVT. It reads no FF or TT view.
   * - platform don't-use, in ``dont_use`` and ``dont_use_synth``
     - ``*x1p*_ASAP7*``, ``*xp*_ASAP7*``, ``SDF*``, ``ICG*``
     - The platform's own list, kept as it stands: 81 of 202 cells per threshold
       voltage, that is the xp and x1p drive strengths (INVxp33, NAND2xp5,
       NAND2x1p5 and the like, with the HB delay cells), the scan flops and the
       clock gates. Scan flops and clock gates are placed only by our own
       scripts and wrapper.
   * - no scan twin, in ``dont_use`` and ``dont_use_synth``
     - ``DFFHQx4_*``, ``DFFLQ*``, ``DFFASRHQN*``, ``DHL*``, ``DLL*``
     - 12 cells per threshold voltage: flops with a Q output, negative-edge and
       set/reset flops, and latches. None has an SDFHx1 equivalent, and the swap
       to scan flops must never meet an unmapped flop. DFFHQNx1 to x3 remain.
   * - SLVT, ``*_ASAP7_75t_SL`` in ``dont_use_synth`` and ``slvt_cells``
     - every SLVT cell
     - Synthesis never uses SLVT, and global placement with its electrical
       repair bars it too. Setup repair after placement may use it, within 32%
       of instances (2.5% in run 6).
   * - ``dont_use``
     - the platform's list and the cells without a scan twin
     - Applied in every OpenROAD stage from placement to ECO.
   * - ``scan_cells``
     - SDFHx1 in RVT, LVT and SLVT
     - The floorplan swaps each DFFHQN for the SDFHx1 of its own threshold
       voltage. The tools never place one themselves (``SDF*``).
   * - ``clock_cells``
     - BUFx4, BUFx8, BUFx12f and BUFx16f, LVT
     - Buffers for the clock tree. The platform's list does not bar them.
   * - ``hold_cells``
     - HB1xp67 to HB4xp67 and BUFx2, RVT and LVT
     - The ``*xp*`` pattern bars the HB delay cells. Hold repair at the clock
       tree frees exactly this list for the hold step and bars it again
       afterwards; at global route and in the ECO round it frees HB1xp67 alone
       and bars every other buffer for that step.
   * - ``tie_hi``, ``tie_lo``
     - TIEHIx1 (pin H) and TIELOx1 (pin L), RVT
     - Used by synthesis and by the tie repair at the clock tree, which gives
       every load its own tie cell.
   * - ``tap_cell``
     - TAPCELL_ASAP7_75t_R
     - Tap and end cap alike (run 6: 1,503 taps, 3,972 end caps).
   * - ``fill_cells``
     - FILLERxp5, FILLER and DECAPx1, x2, x4, x6, x10 in RVT, LVT and SLVT
     - Fill after routing and after the ECO (run 6: 430,296 cells).
   * - ``signal_layers``, ``clock_layers``
     - M2 to M7, M4 to M7
     - Global routing uses only these, so M8 and M9 carry supply only, as the
       statement of work asks. M1 carries the rails and cell pins only.
   * - ``supply_layers``, ``io_layers``
     - M1, M2 and M5 to M9, and M4 and M5
     - Layers of the supply rails and straps. Pins on the west and east edges
       are on M4, on the north and south edges on M5.
   * - technology files
     - tech LEF, the three cell LEFs, ``make_tracks.tcl``, ``setRC.tcl``,
       ``rcx_patterns.rules``
     - Taken from the platform as they are. The per-layer RC fitted to this
       block's extraction is kept apart in ``flow/rc_table.tcl``.

RTL freeze
----------

The RTL is frozen, and the outline with it. From the freeze on, every RTL change
needs a reason from a report, a review or a failing test, and adds a row to this
table.

.. list-table::
   :header-rows: 1

   * - RTL commit
     - Change
     - Asked for by
   * - c248910
     - freeze, with the die of 260.28 x 130.14 um
     - run 4 placement meets 904 ps at SS (+59.4 ps)
   * - 832d260
     - ``sync_cell`` as two plain registers, the first holding the inverted input
     - the sign-off ``rtl`` check of run 7, which reads the kit flops of the
       synchronizers as black boxes (runs/r07_signoff.rst)

The changes before the freeze, and what asked for each:

.. list-table::
   :header-rows: 1

   * - Change
     - Asked for by
   * - the resolver counts a stream word in the cycle of its ``word_ready`` pulse
     - bench run ``full_band`` failing at 1,093 cycles a layer
   * - the resolver picks its output credit count by ``issue`` at the end of the
       cycle
     - unit timing of the advance loop, +83 to +131 ps
   * - FIFO and output queue registers behind clock gates lose their hold
       multiplexers
     - first synthesis, 82,670 cells (run 1)
   * - ``DESC_PER_LAYER`` set to 24
     - first synthesis (run 1)
   * - ``sync_cell`` built from two kit flops wired output to input
     - the flop mapping put an inverter between the synchronizer stages
   * - the FIFO macros' write mask follows the write enable
     - 1,024 tie cells in run 3's synthesis
