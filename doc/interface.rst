Pitchstone-REM interface
========================

This page gives what an integrator and a testbench see at the ports of ``rem_top``.
Formats, the register map and the resolving rules are in the specification. Cycle
counts are in ``clk`` cycles unless a port belongs to ``reg_clk``.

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
   * - after the core reset ends
     - ``desc_ready`` rises within a few cycles; bank 0 fills first
   * - a descriptor with the last flag
     - closes the bank; the next descriptor goes to the other bank if it is free
   * - both banks closed or playing
     - ``desc_ready`` is low until the playing bank is released, which happens
       once the payloads of its layer 15 have been read, early in that layer's
       sweep
   * - a rejected descriptor
     - not stored, ``ERROR`` bit set, ``REJECT_COUNT`` counts it; a last flag on
       it still closes the bank
   * - a descriptor dropped in the sweep
     - stored and counted in ``ACCEPT_COUNT``, then counted again in
       ``REJECT_COUNT`` with ``ERROR.no_slot``

Bank handover. The last flag that closes one bank and the release of the other
bank can fall in the same cycle. The outcome is the same in either order: the next
descriptor goes to the released bank, and ``desc_ready`` does not drop.

Stream port
-----------

A beat is taken at every rising edge of ``clk`` where ``strm_valid`` is high.
``strm_tag`` names the stream. There is no ready signal: the mapper may send a beat
only with a credit of that stream in hand.

.. list-table::
   :header-rows: 1

   * - Situation
     - What is seen
   * - core reset held
     - ``strm_credit`` low, beats dropped without an error
   * - core reset ends
     - 128 pulses on every bit of ``strm_credit``, one a cycle, all streams
       together, starting a few cycles after the release
   * - a beat leaves a FIFO's storage for its read prefetch
     - one pulse on that stream's bit, a few cycles later
   * - a beat without credit
     - dropped, ``ERROR.overrun`` set
   * - end of a symbol with a partly used beat
     - its remaining REs are skipped; no extra credit is sent, because its credit
       went back when the beat entered the prefetch

Credit return during a symbol end. The skip at the end of a symbol acts on the
prefetch only and never on storage, so it cannot meet a credit pulse on the same
beat. The number of credit pulses always equals the number of beats taken, plus the
initial 128. Their timing relative to the RE output is not specified.

Reset order with the mapper. The mapper's credit count is zero after its reset and
the block sends its initial credits once, so ``rst_n`` may rise only after the
mapper has left reset and counts credits. A mapper released after the block loses
credits for good.

RE port
-------

A beat leaves at a rising edge of ``clk`` where ``re_valid`` and ``re_ready`` are
both high. ``re_valid``, ``re_data``, ``re_layer`` and ``re_symbol`` come from
registers and stay stable while ``re_valid`` is high and ``re_ready`` is low.
``re_ready`` may change every cycle; beats are never reordered, repeated or
dropped. A closed symbol always gives 16 layers of 819 beats, layer 0 first.

With ``re_ready`` held high and the streams fed, a layer takes 819 cycles plus at
most one admission cycle per descriptor, and the first beats of two consecutive
symbols are at most 13,616 cycles apart.

Register port
-------------

The handshake is four-phase on ``reg_clk``. ``reg_ack`` rises exactly five
``reg_clk`` cycles after the edge that first samples ``reg_req`` high, while the
core is out of reset. ``reg_rdata`` is valid while ``reg_ack`` is high. ``reg_ack``
falls one cycle after ``reg_req`` is seen low, and the next request may start in
the cycle after that.

.. list-table::
   :header-rows: 1

   * - Situation
     - Outcome
   * - an access while ``rst_n`` holds the core in reset
     - waits, and is performed once the reset has ended, on the reset values;
       ``reg_ack`` rises three to four ``reg_clk`` cycles after ``rst_n`` rises
   * - ``rst_n`` falls during a read
     - returns the whole value from before the reset, or waits and returns the
       reset values; never a mix
   * - ``rst_n`` falls during a write
     - performed exactly once, before the reset (which then clears it) or after it
   * - ``reg_rst_n`` falls during an access
     - abandoned; ``reg_ack`` is low from the third cycle after the pin falls; a
       write has been performed once with its own address and data, or not at
       all; the host must start the access again
   * - ``reg_req`` held high through a ``reg_rst_n`` reset
     - taken as a new access after the reset
   * - an error event and a write of 1 to the same ``ERROR`` bit in one cycle
     - the bit stays set
   * - a first access in the first cycle after either reset ends
     - performed normally

The host must hold ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while
``reg_req`` is high. A reset pulse on either pin must last at least four
``reg_clk`` cycles.

Test port
---------

In functional mode ``test_mode`` and ``scan_en`` must be low. For scan shift both
are held high and both clocks run at 10 ns. Chains 0 to 15 shift on ``clk`` and
chain 16 on ``reg_clk``. Each scan flop inverts, so a chain of odd length inverts
its pattern. While ``test_mode`` is high, registers behind clock gates are clocked
on every edge and lose their held values, so the block must be reset after a scan
test.
