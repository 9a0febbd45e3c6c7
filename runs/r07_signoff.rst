Run 7: whole sign-off on run 6
==============================

``signoff run signoff/rem.toml --record -j 12`` on run 6's routed database and
GDS, on commit fb4645a, then ``--only timing`` again after the shift SDC change
(commit 7937fd4) and ``--only exceptions`` after the SDC comments (commit
8bf4f9a).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, bench, coverage, mutants
     - pass (12 of 12 runs, 100 % lines, 99.6 % branches, 28 of 30 and 20 of 20
       mutants)
   * - size, structure, crossings, equiv, gatesim
     - pass
   * - placement, macros, grid, routing, power
     - pass
   * - antenna
     - not applicable, the kit has no antenna rules
   * - drc, lvs
     - pass; DRC on 76 of the 378 windows, as the command samples, with 49,132
       markers of 14 rules that stock blocks break too
   * - corners, parasitics, clocks, sdc, constrained
     - pass
   * - slack
     - func passes at SS, TT and FF (setup +8.9, +170.0, +233.8 ps; hold +1.4,
       +2.0, +1.0 ps); shift failed, then passed after the SDC change
   * - electrical
     - fail: 69 pins over their slew limit
   * - ir
     - fail: 3.76 % on VDD, 4.05 % on VSS
   * - exceptions
     - fail: one hold false path of the shift SDC without its own comment,
       fixed in commit 8bf4f9a
   * - rtl
     - fail: all 179 outputs and 15,253 of 17,906 register next states differ
       from the RTL over random cycles, first at the ``sync_cell`` stages
   * - goals
     - pass (``bench_symbol_cycles`` 13,239 against 13,616)

The lines that decided the next steps:

.. code-block:: text

   fail slew/func/SS: 69 pins over; worst g_stream[3].u_stream_fifo.g_slot[0].
     u_slot_gate.u_icg/SE 1.334 ns (at most 0.32)
   fail drop/VDD: 3.7627 % (at most 2), 26.3 mV at
     g_stream[3].u_stream_fifo.u_high.u_macro (255.01, 112.272)
   fail setup/shift/SS: -3.8023 ns (at least 0), reg_rst_n to
     u_rem_regs.scratch[24]_reg/D; 74 of 34750 endpoints miss

The slew misses are all on the ``test_mode`` net, which drives the test enable
of every clock gate and the reset bypasses. The flow holds ``test_mode`` at 0 by
case analysis, so repair never saw the net and left it unbuffered. The fix is a
buffer tree on that net, by ECO on the routed database. The IR drop peaks at the
east FIFO macros, where the M5 to M9 straps are too sparse for 1.5 mW per macro;
the fix is a denser grid over the FIFO rows. The shift-mode misses ran from
``reg_rst_n`` through the synchronizer bypass to flop D pins, which a shifting
flop does not use. The shift SDC now holds both resets inactive, as the test
program does, and the re-run of the timing group passed every slack item.

The ``rtl`` check failed on every output while the netlist-to-netlist proof and
the gate-level bench passed. Its list of unproved points starts at the
synchronizer stages, which the RTL builds from kit flops with only an inverted
output, so the comparison starts from different reset values. That points at the
kit flops inside ``sync_cell`` rather than at the logic, and the next RTL change
is a behavioural ``sync_cell`` whose two stages the flow maps without an inverter
between them. It was not tried in this session.
