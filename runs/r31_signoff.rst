Run 31: whole sign-off of release 1.1.1
=======================================

The sign-off part of the ``make signoff NUM_THREADS=8`` that built run 30, in
the same clean clone of commit 6c60ad0 beside the specification's lock: the
hand-off views, the own checks (``make checks``, log in ``build/checks.log``)
beside ``signoff run signoff/rem.toml --record -j 12``. ``runs/signoff.csv`` is
this run's record. Make ended with exit 2, because the own slack-loss check
fails; so ``--release`` was not run.

.. code-block:: text

   SIGNOFF OPEN rem (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_symbol_cycles=13239 bench_underflow_cycles=0 bench_layer_cycles=821 synth_cells=57098 die_area_um2=33873 core_area_um2=33034 cell_area_um2=11287 wire_length_um=4.8227e+05 power_mw=163.45 period_ns=0.904 setup_slack_ns=0.023398 hold_slack_ns=0.008022 timed_endpoints=70063 exceptions=15 excepted_endpoints=320 max_delays_ns=0.904
   OPEN  rtl          3 of 6 items passed, 846 s

.. list-table::
   :header-rows: 1

   * - Check
     - Run 26 (release 1.1)
     - Run 31 (release 1.1.1)
   * - lock, design, bench, coverage, mutants
     - pass
     - pass
   * - size, structure, crossings, equiv, gatesim
     - pass (57,098 synthesized cells)
     - pass, same
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - pass
   * - power
     - 163.45 mW
     - 163.45 mW
   * - ir, VDD and VSS
     - 0.919 % and 0.695 %
     - 0.919 % and 0.695 % (6.43 and 4.86 mV, at a macro clock buffer)
   * - slack, func: setup SS / TT / FF
     - +23.4 / +128.8 / +178.6 ps
     - +23.4 / +128.8 / +178.6 ps
   * - slack, func: hold SS / TT / FF
     - +20.9 / +15.4 / +4.45 ps
     - +20.9 / +15.4 / +8.0 ps
   * - slack, shift: setup SS / TT / FF, worst hold
     - +744.5 ps, +4.45 ps
     - +744.5 / +796.4 / +824.2 ps, +8.0 ps
   * - clocks: clock slew TT, port skew SS
     - 30.2 ps, 18.6 ps (limit 45.2)
     - 30.2 ps, 18.6 ps (limit 45.2)
   * - electrical
     - 0 pins over, worst slew 286 ps of 320
     - 0 pins over, worst slew 286 ps of 320
   * - rtl
     - open under its ``tool:`` row
     - open under its ``tool:`` row: 179 of 179 outputs, 15,223 of 17,925
       next states and 2,600 of 2,636 macro inputs differ (846 s)
   * - goals
     - pass
     - pass (symbol cycles 13,239; die area 33,872.8 um2)

Hold at FF is +8.0 ps in both modes, at
``g_stream[1].u_stream_fifo.g_slot[2].beat[5]_reg/SI``, where release 1.1 had
+4.45 ps at a FIFO macro's write mask: sign-off reads the flow's own figure
after the pin-level second ECO round, and release 1.1's aim of at least +5 ps
at every corner of both modes is met. Hold at TT is +15.4 ps and at SS
+20.9 ps, at ``records_q[163]_reg/SI`` of the sort network's last stage. Every
other figure is release 1.1's: the seven HB1xp67 cells changed setup nowhere.

The power report: 163.45 mW, of which the instance table gives 131.45 mW and
the statement of work's macro allowance 32.00 mW (16 x 1.5 + 4 x 2.0 mW).
``checks/power_breakdown.py`` on this run's report gives macros 107.37,
allowance 32.00, clock buffers 3.83, clock gates 0.04, clock nets 3.47,
registers 8.30, other logic 5.77, macro leakage 2.58 and standard-cell leakage
0.09 mW, adding up to the total: run 26's figures to the hundredth.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 31
   * - floorplan and scan, final database
     - 34 of 34 (starting utilization 52.85 %, final 56.66 %; 344 spare
       gates, 86 spare flops, 43 tie cells, in every region; chains 1,000 to
       1,001 and 125 flops)
   * - scan shift, final netlist
     - 17 of 17 chains, 1,129 cycles
   * - four-state reset, RTL and final netlist
     - pass, both (0 unknown samples, 200 cycles after reset)
   * - hand-off views
     - pass, worst 1.10 ps; fast clock-to-output at most 0.60 of the slow one
   * - RTL against final netlist, inverted phase
     - pass, 35,093 points, 86 spare flops without RTL register
   * - ECO cells per pin
     - pass, 73 HB1xp67 on 73 pins
   * - wire delay, stage delay within 10 %
     - 91.1 % of 6,377 nets (placement estimate 84.6 %)
   * - slack lost from the clock tree
     - FAIL: 3 endpoints over 60 ps in each mode, worst 77.6 ps
   * - SLVT share
     - 2.8 %

The slack-loss check lists the same three endpoints as in run 26:

.. code-block:: text

   endpoint                                                       cts  routed   loss launch   data capture  origin
   spare_flop_6_0/SI                                            670.0   592.4   77.6  -28.9   97.6     8.9  1 hold cell added after the clock tree (hold14979)
   g_stream[7].u_stream_fifo.u_low.u_macro/wdata_in[9]          328.9   262.9   65.9  -12.6   60.8    17.7  wire, no new or resized cell on the path [macro, estimate]
   u_gather_xbar.d2_candidates[305]_reg/SI                      694.5   633.4   61.0  -25.5   82.4     4.1  1 hold cell added after the clock tree (hold15010)
   ...
   differences: 64 pins held by test_mode in one mode and no endpoint in the other,
   and 6 compared in func and held by a reset port in shift;
   other differences: 0
   mode shift: FAIL (3 endpoints lose more than 60 ps)

The seven cells of the second ECO round add no endpoint to the list: each
sits on a path with over 600 ps of routed setup slack, and none of them lost
more than the margin.
