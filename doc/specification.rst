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

``DESC_PER_LAYER`` is 24. The first synthesis at 32 gave 64,004 cells (flat,
macros included), well above the 50,000 placed cells that the statement of work
plans, and every step down to 24 only moves the count further from 50,000 by less.
After mapping 2:1 multiplexers to AOI22 cells the flat synthesis at 24 holds
57,744 cells, so 24 is the setting nearest 50,000. The sort network sets the size:
it keeps 15 x 24 x 18 = 6,480 record flops, and every flop of the kit's scan
family has only an inverted output, which costs an inverter wherever a record
passes a level unchanged. The table gives the cells per unit from a synthesis
with the units kept apart (flow ``synth`` stage, which also writes this table).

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
``REJECT_COUNT`` counts it.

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
the REs it takes. Otherwise it waits and counts one ``UNDERFLOW_COUNT`` cycle for
each cycle of waiting.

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
     - bit 0 a fill bank is open, bits 2:1 bank 1 and bank 0 hold a closed symbol,
       bit 3 the sweep is running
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
     - cycles the sweep waited for stream REs, wraps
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

All registers are in the ``clk`` domain and are cleared by the core reset.

Resets
------

Each domain has one active-low reset. Both edges of each reset are synchronized
into each clock that uses it by a plain two-flop synchronizer, and the logic behind
it takes reset synchronously. Assertion therefore reaches the logic two to three
cycles after the pin. A reset pulse must last at least four ``reg_clk`` cycles
(40 ns). In ``test_mode`` each synchronizer is bypassed by its pin.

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

Floorplan
---------

The die is a 2:1 rectangle sized at synthesis for a starting utilization of 53%,
counted as standard-cell and macro area over the core area less the keep-out.
With 10,090 um2 of cells after the scan flop swap and 7,303 um2 of macros, the
core needs (10,033 + 7,303) / 0.53 + 225 = 32,935 um2 (run 4). The outline is
fixed at RTL freeze: a die of 260.28 x 130.14 um with a core of 258.12 x 127.98 um
at (1.08, 1.08) um.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit c248910. From then on an RTL change needs a reason
from a report, a review or a failing test. The changes before the freeze and what
asked for each:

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

.. list-table::
   :header-rows: 1

   * - Item
     - Place
   * - stream FIFO macros (16 fakeregfile_128x64)
     - two rows of four stream pairs, flush with the north and south edges of the
       east 40% of the core; in each pair the low half is mirrored (MY) and the
       high half is R0, so both pin edges face a channel between them
   * - descriptor macros (4 fakeram_256x64)
     - two facing pairs along the north edge of the west third
   * - keep-out for the process and thermal monitor
     - 15 x 15 um centred 40% of the die width from the west edge at mid-height;
       placement blockage and routing blockages on M1 to M5, the power grid cut
       there too; M6 to M9 may cross it
   * - pins
     - ``strm_*`` west, ``re_*`` east, ``desc_*``, ``reg_*``, ``reg_clk`` and
       ``reg_rst_n`` north, ``clk``, ``rst_n``, ``scan_*`` and ``test_mode``
       south
   * - power grid
     - rails on M1 and M2, straps on M5 (vertical), M6, M7, M8 and M9; the
       block's supply pins are the M9 straps; macro pins on M4 join M5 in a macro
       grid
   * - routing
     - signals on M1 to M7, M8 and M9 for supply only

The FIFO heads, the crossbar, the output queue and the RE port registers sit in
the band between the two FIFO rows, next to the east edge. The farthest FIFO pair
is about 120 um from the crossbar, which is about 80 ps of buffered wire after
the 240 ps derated macro read. The stream beat is registered at the west edge and
carried east in two more stages below the keep-out.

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
placement, 60 ps after the clock tree and 20 ps after global route. The margin
covers what the later stages cost: the clock tree's skew and the difference
between estimated and extracted wires. The clock-tree margin also bounds the
slack that any endpoint may lose from the clock tree to extracted routing.

Crossings between ``clk`` and ``reg_clk`` and the two reset pins are bounded by
``set_max_delay`` of one ``clk`` period (904 ps) with the hold check removed. Each
crossing is a two-flop synchronizer or data held stable under one.

Test
----

All flops are on 17 scan chains, 16 on ``clk`` and one on ``reg_clk``, so no chain
mixes clocks. Registers behind a clock gate have no hold multiplexer of their own,
so they are clocked on every edge while ``test_mode`` is high, and the block must be
reset after a scan test. Synchronizers are two kit flops wired output to input
inside ``sync_cell``, and no chain ends on a first stage. Scan flops are SDFHx1 cells, which have only an inverted output, so
each chain inverts at every flop. In shift mode both clocks run at 10 ns with
``scan_en`` and ``test_mode`` held at 1. Clock gates are ICGx1 cells whose test
enable is driven by ``test_mode``.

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
