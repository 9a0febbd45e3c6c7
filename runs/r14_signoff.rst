Run 14: whole sign-off of run 13
================================

The sign-off part of the ``make signoff`` that built run 13, in the same clean
clone on commit 349ba2e: the hand-off views, the own checks (``make checks``,
log in ``build/checks.log``) beside ``signoff run signoff/rem.toml --record
-j 12``. The clone does not sit next to the specification's lock, so the lock
check was not applicable there; the working copy's own lock check passes.

.. code-block:: text

   SIGNOFF OPEN rem (not signed off): 26 passed; open: rtl; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10 (run 9's layout)
     - Run 14 (run 13's layout)
   * - design, bench, coverage, mutants
     - pass (12 of 12, 100 % and 99.6 %, 28 of 30 and 20 of 20)
     - pass, same figures
   * - size, structure, crossings, equiv, gatesim
     - pass (57,098 synthesized cells)
     - pass, same
   * - placement, macros, grid, routing, drc, lvs
     - pass (die 33,872.8 um2; 0 router violations)
     - pass (65,815 placed cells; 0 router violations; DRC deck 258 rules,
       0 violations)
   * - power, ir
     - 163 mW; 0.91 % and 0.69 %
     - 163.0 mW; 0.91 % and 0.69 % (6.37 and 4.82 mV)
   * - slack, func: setup SS / TT / FF
     - +24.1 / +154.2 / +193.2 ps
     - +25.9 / +155.3 / +196.9 ps
   * - slack, func: hold SS / TT / FF
     - +10.2 / +10.7 / +5.1 ps
     - +7.9 / +5.1 / +2.1 ps
   * - slack, shift: setup SS, worst hold
     - +726.6, +5.1 ps
     - +729.3, +2.1 ps
   * - clocks: clock slew TT, port skew SS
     - 36.6 ps, 25.8 ps
     - 36.4 ps, 24.8 ps (limit 45.2)
   * - electrical
     - 0 pins over, worst slew 288 ps
     - 0 pins over, worst slew 295 ps of 320 (a scan-enable pin)
   * - rtl
     - open under its ``tool:`` row
     - open under its ``tool:`` row, same 179 outputs, 15,223 next states and
       2,600 of 2,636 macro inputs (1,792 s)
   * - goals
     - pass (symbol cycles 13,239; die area in range)
     - pass, same

Hold at FF is lower than in run 10 because the ECO round now keeps 2 ps rather
than 5 ps of margin (run 12 gives the reason), and the flow's own extraction
gave the same +2.1 ps.

The ``rtl`` row was tried again here, as sign-off 1.6d asks of every ``tool:``
row, and before that alone on run 9's layout (1,149 s): the same outputs,
registers and macro inputs differ.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 10
     - Run 14
   * - floorplan and scan, final database
     - 24 of 24
     - 24 of 24
   * - scan shift, final netlist
     - 17 of 17 chains
     - 17 of 17 chains (1,123 cycles)
   * - four-state reset, RTL and final netlist
     - pass
     - pass
   * - hand-off views
     - pass, worst 1.42 ps
     - pass, worst 1.37 ps
   * - RTL against final netlist, inverted phase
     - 35,093 of 35,093 points
     - 35,093 of 35,093 points proved
   * - wire delay, stage delay within 10 %
     - 90.8 % of 6,308 nets (placement estimate 84.8 %)
     - 91.1 % of 6,291 nets (placement estimate 85.7 %)
   * - slack lost from the clock tree
     - FAIL: 317 endpoints over 60 ps in func and shift, worst 147.1 ps
     - FAIL: 12 endpoints over 60 ps in func and 14 in shift, worst 125.4 ps
   * - SLVT share
     - 2.5 %
     - 2.5 % (1,624 of 65,815)

The slack-loss offenders in func:

.. code-block:: text

   endpoint                                                       cts  routed   loss  origin
   g_stream[3].u_stream_fifo.g_slot[3].beat[92]_reg/SI          656.9   531.5  125.4  1 hold cell added after the clock tree (hold15526)
   g_stream[2].u_stream_fifo.g_slot[0].beat[15]_reg/SI          670.9   555.1  115.8  1 hold cell added after the clock tree (hold15530)
   re_data[1]_reg/D                                             130.5    25.9  104.6  1 hold cell added after the clock tree (hold15519)
   re_layer[2]_reg/D                                            130.1    42.7   87.4  1 hold cell added after the clock tree (hold15521)
   u_sort_network.g_stage[3].g_level[2].records_q[300]_reg/D    674.2   593.0   81.2  1 hold cell added after the clock tree (hold15529)
   re_layer[0]_reg/D                                            129.5    53.0   76.5  1 hold cell added after the clock tree (hold15522)
   re_layer[3]_reg/D                                            129.9    57.3   72.6  1 hold cell added after the clock tree (hold15522)
   u_stream_intake.port_data[6]_reg/D                           296.3   225.8   70.4  1 hold cell added after the clock tree (hold15523)
   u_sort_network.g_stage[3].g_level[0].records_q[307]_reg/SI   233.8   164.7   69.2  1 hold cell added after the clock tree (hold15527)
   re_data[0]_reg/D                                             122.9    57.2   65.6  1 hold cell added after the clock tree (hold15522)
   g_stream[2].u_stream_fifo.u_low.u_macro/wdata_in[16]         351.5   288.7   62.8  wire, no new or resized cell on the path [macro, estimate]
   g_stream[7].u_stream_fifo.u_low.u_macro/wdata_in[9]          370.4   310.3   60.1  wire, no new or resized cell on the path [macro, estimate]
   mode func: FAIL (12 endpoints lose more than 60 ps)

The loss by percentile in func is 20.0 ps at the 99th and 41.6 ps at the 99.9th
(run 10: 43.3 and 117.4). The worst routed slack among the offenders is 25.9 ps
(``re_data[1]_reg/D``), which is also the block's worst setup path.

The shift part of the report lists its origins wrongly: it prints the line for
hold cells twice (12 and 12) beside 2 for wire, for 14 endpoints. The count of
14 is the endpoint list's; the origin summary of ``checks/slack_loss.py`` in
shift mode is a fault of the script, found here and not yet fixed.

