Run 16: whole sign-off of run 15
================================

The sign-off part of the ``make signoff`` that built run 15, in the same clean
clone of commit 2abc795: the hand-off views, the own checks (``make checks``,
log in ``build/checks.log``) beside ``signoff run signoff/rem.toml --record
-j 12``. The clone sat beside the specification's lock this time, so the lock
check ran and passed. ``runs/signoff.csv`` is this run's record.

.. code-block:: text

   SIGNOFF OPEN rem (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   own checks: exit 2

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14 (run 13's layout)
     - Run 16 (run 15's layout)
   * - lock
     - not applicable (clone away from the lock)
     - pass
   * - design, bench, coverage, mutants
     - pass (12 of 12, 100 % and 99.6 %, 28 of 30 and 20 of 20)
     - pass, same figures
   * - size, structure, crossings, equiv, gatesim
     - pass (57,098 synthesized cells)
     - pass, same
   * - placement, macros, grid, routing, drc, lvs
     - pass (65,815 placed cells; 0 router violations; DRC 258 rules)
     - pass (65,813 placed cells; 0 router violations; DRC 258 rules, 0
       violations; 0 of 65,714 nets open)
   * - power, ir
     - 163.0 mW; 0.91 % and 0.69 %
     - 163.0 mW; 0.91 % and 0.69 % (6.37 and 4.82 mV)
   * - slack, func: setup SS / TT / FF
     - +25.9 / +155.3 / +196.9 ps
     - +25.6 / +137.8 / +182.6 ps
   * - slack, func: hold SS / TT / FF
     - +7.9 / +5.1 / +2.1 ps
     - +4.9 / +8.0 / +2.0 ps
   * - slack, shift: setup SS, worst hold
     - +729.3, +2.1 ps
     - +729.4, +2.0 ps
   * - clocks: clock slew TT, port skew SS
     - 36.4 ps, 24.8 ps
     - 36.5 ps, 24.5 ps (limit 45.2)
   * - electrical
     - 0 pins over, worst slew 295 ps of 320
     - 0 pins over, worst slew 301 ps of 320 (a scan-enable pin)
   * - rtl
     - open under its ``tool:`` row
     - open under its ``tool:`` row: 179 of 179 outputs, 15,223 of 17,875
       next states and 2,600 of 2,636 macro inputs differ; clocks and resets
       of 15,717 registers proved (2,312 s)
   * - goals
     - pass (symbol cycles 13,239; die area in range)
     - pass, same

The worst setup path at SS is now ``re_ready`` to ``re_symbol[2]_reg/D``
(+25.6 ps), an input-port path; the worst hold at FF is a macro write-mask
input (+2.0 ps, the ECO round's 2 ps margin).

The ``rtl`` row was tried again, as sign-off asks of every ``tool:`` row, with
sign-off 1.6d on a new machine and a new layout: the same outputs, registers
and macro inputs differ, and the clocks and resets of every register are
proved equal, as before.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 14
     - Run 16
   * - floorplan and scan, final database
     - 24 of 24
     - 24 of 24 (starting utilization 52.85 %, final 56.56 %)
   * - scan shift, final netlist
     - 17 of 17 chains (1,123 cycles)
     - 17 of 17 chains (1,123 cycles)
   * - four-state reset, RTL and final netlist
     - pass
     - pass
   * - hand-off views
     - pass, worst 1.37 ps
     - pass, worst 1.36 ps; each corner's model written in a session of its
       own, fast clock-to-output at most 0.59 of the slow one
   * - RTL against final netlist, inverted phase
     - 35,093 of 35,093 points proved
     - 35,093 of 35,093 points proved
   * - wire delay, stage delay within 10 %
     - 91.1 % of 6,291 nets (placement estimate 85.7 %)
     - 91.3 % of 6,300 nets (placement estimate 85.5 %)
   * - slack lost from the clock tree
     - FAIL: 12 endpoints over 60 ps in func and 14 in shift, worst 125.4 ps
     - FAIL: 1 endpoint over 60 ps in func and 1 in shift, worst 87.8 ps;
       in shift also 64 endpoints not compared
   * - SLVT share
     - 2.5 %
     - 2.5 %

The slack-loss report in func, its head:

.. code-block:: text

   endpoint                                                       cts  routed   loss launch   data capture  origin
   u_sort_network.g_stage[3].g_level[2].records_q[138]_reg/SI   221.2   133.4   87.8  -11.9   90.4     9.3  2 hold cells added after the clock tree (hold15522)
   g_stream[3].u_stream_fifo.g_slot[3].beat[92]_reg/SI          656.9   597.9   58.9  -37.5   97.4    -1.0  1 hold cell added after the clock tree (hold15523)
   g_stream[7].u_stream_fifo.u_low.u_macro/wdata_in[9]          370.4   311.6   58.7  -13.6   62.6     9.7  wire, no new or resized cell on the path [macro, estimate]
   g_stream[2].u_stream_fifo.u_low.u_macro/wdata_in[16]         351.5   292.9   58.6  -14.2   59.6    13.3  wire, no new or resized cell on the path [macro, estimate]
   u_desc_intake.port_data[35]_reg/D                            177.3   118.9   58.4  -11.9   52.3    18.0  wire, no new or resized cell on the path
   ...
   mode func: FAIL (1 endpoints lose more than 60 ps)
   ...
   mode shift: FAIL (1 endpoints lose more than 60 ps, 64 endpoints not compared)

The loss by percentile in func is 21.7 ps at the 99th and 49.0 ps at the
99.9th (run 14: 20.0 and 41.6). The endpoint still over the margin is the scan
input that had the worst hold miss after detailed routing (-16.2 ps at SS); the
ECO round gave it two HB1xp67 cells, which with their wiring add 90.4 ps to the
data path at SS, against a routed slack that stays at +133.4 ps. The endpoint
behind ``re_data[1]_reg/D`` that lost 104.6 ps in run 14 is gone from the list;
``re_data[122]_reg/D`` and its neighbours behind the single global-route HB1xp67
cell lose 54 ps.

In shift mode 64 endpoints are not compared: the clock-gate test-enable pins,
which no clock reaches once the check lifts the ``test_mode`` case so that
OpenSTA passes the clock through the gates. The check counts them as a failure,
so shift mode cannot pass until they are timed another way; this was so in
run 14 as well.

The own checks ran from the clone's commit 2abc795. The origin summary of that
``checks/slack_loss.py`` wrote "hold cells" for a single endpoint; commit
373e8e9 folds the plural, and run on the same slack files it gives the same
report with "hold cell" in the two summary lines and nothing else changed.
