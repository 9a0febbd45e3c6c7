Pitchstone-REM interface
========================

This page gives what an integrator and a testbench see at the ports of ``rem_top``:
the handshakes, their timing, what each reset does at the ports, and the outcome
wherever two requests meet on one address or resource. Formats, the register map
and the resolving rules are in the specification. Cycle counts are in ``clk``
cycles unless a port belongs to ``reg_clk``. "The third edge after a pin changes"
counts rising clock edges from the change of the pin, which need not be aligned
to the clock.

Descriptor port
---------------

A descriptor is taken at a rising edge of ``clk`` where ``desc_valid`` and
``desc_ready`` are both high. ``desc_ready`` comes from a register and can stay high
for one cycle after the intake has run out of room, so the intake keeps a one-entry
skid. No descriptor is ever lost, and the sustained rate is one a cycle while a bank
is open.

.. list-table::
   :header-rows: 1

   * - Situation
     - What is seen
   * - after ``rst_n`` rises
     - ``desc_ready`` rises at the third ``clk`` edge, and a descriptor offered
       at the next edge is taken. Bank 0 fills first.
   * - a descriptor with the last flag
     - closes the bank, and the next descriptor goes to the other bank if it is
       free
   * - both banks closed or playing
     - ``desc_ready`` is low until the playing bank is released. That happens
       once the last payload of its layer 15 has been read into the eight-entry
       fetch queue, before the sweep of layer 15 ends.
   * - a rejected descriptor
     - not stored, ``ERROR`` bit set, counted in ``REJECT_COUNT``. A last flag on
       it still closes the bank, and its symbol number is the one reported.
   * - a descriptor dropped in the sweep
     - stored and counted in ``ACCEPT_COUNT``, then counted again in
       ``REJECT_COUNT`` with ``ERROR.no_slot``

Stream port
-----------

A beat is taken at every rising edge of ``clk`` where ``strm_valid`` is high.
``strm_tag`` names the stream. There is no ready signal, so the mapper may send a
beat only with a credit of that stream in hand.

.. list-table::
   :header-rows: 1

   * - Situation
     - What is seen
   * - after ``rst_n`` rises
     - ``strm_credit`` gives 128 pulses on every bit, one a cycle, all streams
       together, the first at the sixth ``clk`` edge
   * - a beat leaves a FIFO's storage for its read prefetch
     - one pulse on that stream's bit a few cycles later. A FIFO prefetches four
       beats, so a stream that the sweep does not read can take 132 beats after
       a reset.
   * - a beat without credit
     - dropped, ``ERROR.overrun`` set
   * - end of a symbol with a partly used beat
     - its remaining REs are skipped. No extra credit is sent, because its credit
       went back when the beat entered the prefetch.

For each stream, the mapper's credits, the credits on their way back and the beats
in the FIFO's storage or on their way to it always add up to 128. Credit timing
relative to the RE output is not specified.

Reset order with the mapper. The mapper's credit count is zero after its reset and
the block sends its initial credits once, so ``rst_n`` may rise only after the
mapper has left reset and counts credits. A mapper released after the block loses
credits for good.

RE port
-------

A beat leaves at a rising edge of ``clk`` where ``re_valid`` and ``re_ready`` are
both high. ``re_valid``, ``re_data``, ``re_layer`` and ``re_symbol`` come from
registers and stay stable while ``re_valid`` is high and ``re_ready`` is low.
``re_ready`` may change every cycle. Beats are never reordered, repeated or
dropped. A closed symbol always gives 16 layers of 819 beats, layer 0 first.

With ``re_ready`` held high and the streams fed, a layer takes 819 cycles plus at
most one admission cycle per descriptor, and the first beats of two consecutive
symbols are at most 13,616 cycles apart.

Register port
-------------

The handshake is four-phase on ``reg_clk``. ``reg_we``, ``reg_addr`` and
``reg_wdata`` are taken at the edge that first samples ``reg_req`` high, and the
host must hold them until ``reg_ack`` rises. ``reg_ack`` rises exactly four
``reg_clk`` cycles after that edge while the core is out of reset. ``reg_rdata`` is
valid while ``reg_ack`` is high. ``reg_ack`` falls one cycle after ``reg_req`` is
seen low, and the next request may start in the cycle after that. ``reg_clk``
may stop while no access is in progress.

The core performs the access at one ``clk`` edge, the fourth after the
``reg_clk`` edge that follows the sampling edge, or the fifth when the request
synchronizer resolves late. That is 12.7 to 14.5 ns after the sampling edge. A
read returns the registers as they stand just before that edge, and a write takes
effect at it. Events reach the registers as follows:

.. list-table::
   :header-rows: 1

   * - Event
     - Register changes at
   * - descriptor stored or rejected at the intake
     - the second ``clk`` edge after the edge that takes it from ``desc_data``,
       later if it waits in the skid
   * - beat without credit
     - the second edge after the edge that takes it from ``strm_data``
   * - descriptor dropped in the sweep
     - the second edge after the sweep reaches its group
   * - symbol completed
     - the second edge after its last group is decided, four or more edges
       before the symbol's last beat is on ``re_data``
   * - underflow cycle
     - the second edge after the start of each cycle of waiting

Test port
---------

In functional mode ``test_mode`` and ``scan_en`` must be low. For scan shift both
are held high and both clocks run at 10 ns. Chains 0 to 15 shift on ``clk`` and
chain 16 on ``reg_clk``. Each scan flop inverts, so a chain of odd length inverts
its pattern. While ``test_mode`` is high, registers behind clock gates are clocked
on every edge and lose their held values, so the block must be reset after a scan
test.

Where requests meet
-------------------

The tables give the outcome wherever two requests can meet on one address or
resource, or say why they cannot meet.

Descriptors and streams
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - the last flag that closes one bank and the release of the other bank in
       one cycle
     - the next descriptor goes to the released bank, and ``desc_ready`` does not
       drop
   * - a descriptor taken in the cycle after the intake ran out of room
     - held in the skid, and checked and stored when a bank opens, with
       ``desc_ready`` low until then
   * - several descriptors cover one subcarrier
     - the winner by the rules of the specification's Resolving a subcarrier
       takes the subcarrier
   * - two descriptors of one stream cover one subcarrier
     - the subcarrier takes exactly one RE of that stream, whichever of them wins
   * - one stream in several descriptors of a symbol
     - the stream is read in subcarrier order within a layer and in layer order
       within the symbol
   * - a ninth descriptor live in an aligned group of four subcarriers
     - the later one in sorted order is dropped whole with ``ERROR.no_slot``
   * - more than ``DESC_PER_LAYER`` descriptors in one layer
     - the extra ones are rejected with ``ERROR.full``, and a last flag on one
       still closes the bank
   * - descriptors of one symbol with different symbol numbers
     - only the number on the descriptor with the last flag is used
   * - an intake rejection and a sweep drop in one cycle
     - ``REJECT_COUNT`` steps by two, and both ``ERROR`` bits are set
   * - a credit pulse and a beat of that stream in one cycle
     - the beat may spend that credit
   * - the next symbol's beats of a stream arrive before the current symbol ends
     - they wait behind the current symbol's beats and start a new beat
   * - ``re_ready`` low in the cycle a new beat reaches the port register
     - the beat waits in the skid register, and order is kept

Registers
~~~~~~~~~

Only one access is in progress at a time, so two host accesses never meet.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - a write of 1 to an ``ERROR`` bit and a new event of that bit in one cycle
     - the bit stays set, and other bits written with 1 are cleared
   * - a read in the cycle a register changes (``ERROR`` set, a counter step,
       ``STATUS``)
     - returns the value before that cycle's change
   * - a write to a read-only register or counter
     - ignored and acknowledged, and the counter keeps counting
   * - an access to an unmapped address
     - a read returns zero, a write is ignored, both are acknowledged

Resets
~~~~~~

A reset reaches the logic at the third edge of its clock after the pin falls, and
releases it at the third edge after the pin rises.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - ``rst_n`` falls during descriptor traffic
     - descriptors taken up to the third ``clk`` edge are lost with the rest of
       the core state, and ``desc_ready`` is low from that edge. The scheduler
       restarts with the first descriptor of a symbol.
   * - ``rst_n`` falls during stream traffic
     - beats taken up to the third ``clk`` edge are lost, and later beats are
       dropped without an error. ``strm_credit`` is low from that edge. The
       mapper is reset with the block.
   * - ``rst_n`` falls during RE output
     - ``re_valid`` is low from the third ``clk`` edge. A beat taken at or before
       that edge is whole, and the rest of the symbol is never sent.
   * - ``rst_n`` falls during a register read
     - returns the whole value from before the reset, or waits and returns the
       reset values, never a mix
   * - ``rst_n`` falls during a register write
     - performed exactly once, before the reset (which then clears it) or after it
   * - an access while ``rst_n`` holds the core in reset
     - waits, and is performed on the reset values once the reset has ended.
       ``reg_ack`` rises at the third or fourth ``reg_clk`` edge after ``rst_n``
       rises.
   * - ``reg_rst_n`` falls during an access
     - ``reg_ack`` is low from the third ``reg_clk`` edge. An access not
       acknowledged by then is abandoned: a write has been performed once with
       its own address and data, or not at all, and the host must start the
       access again.
   * - ``reg_req`` held high through a ``reg_rst_n`` reset
     - taken as a new access, with ``reg_ack`` at the sixth ``reg_clk`` edge
       after ``reg_rst_n`` rises
   * - ``reg_rst_n`` during core traffic
     - no effect on the core, its registers or its counters
   * - both resets
     - both outcomes above
   * - the first transfer on each port after a reset ends
     - performed normally: a descriptor once ``desc_ready`` is high, a beat in
       the cycle of the first credit pulse, a register access raised in the first
       ``reg_clk`` cycle (after ``reg_rst_n`` its ``reg_ack`` rises at the sixth
       edge after the pin)

Storage inside the block
~~~~~~~~~~~~~~~~~~~~~~~~

None of these shows at the ports. They are listed so that a change to one unit can
be checked against the rule that keeps requests apart.

.. list-table::
   :header-rows: 1

   * - Resource
     - Outcome
   * - descriptor macros (single port)
     - never meet. The intake writes only the filling bank. The loader reads
       layer L only after the fetcher has taken the list of layer L-1, which lies
       in the other macro of the bank, or in the other bank. A bank's first read
       comes at least one cycle after its last write, and a released bank has no
       read in flight, so the intake can write it at once.
   * - stream FIFO macros (one read and one write port)
     - never meet on one word. A word is read two cycles after its write at the
       earliest, and written again only after its credit has gone round the
       mapper.
   * - FIFO read prefetch (four beat slots)
     - a slot stays reserved from the read that fills it until the read position
       leaves it, so a landing beat always finds its slot free
   * - fetch queue (eight entries)
     - a payload landing and the head popped in one cycle both take effect.
       Reads in flight and entries never add up to more than eight.
   * - output queue (eight entries)
     - an entry is read at the earliest in the cycle after its write. The
       resolver issues only against output credits, so no entry is overwritten
       before it is read.
   * - output credits
     - an issue and a returned credit in one cycle leave the count unchanged
   * - sort network
     - one layer at a time, because the loader starts the next layer only after
       the fetcher has taken the previous list
