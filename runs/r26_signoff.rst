Run 26: whole sign-off of release 1.1
=====================================

The sign-off part of the ``make signoff NUM_THREADS=8`` that built run 25, in
the same clean clone of commit f16e76c beside the specification's lock: the
hand-off views, the own checks (``make checks``, log in ``build/checks.log``)
beside ``signoff run signoff/rem.toml --record -j 12``. ``runs/signoff.csv`` is
this run's record. Make ended with exit 2, because the own slack-loss check
fails; so ``--release`` was not run.

.. code-block:: text

   SIGNOFF OPEN rem (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_symbol_cycles=13239 bench_underflow_cycles=0 bench_layer_cycles=821 synth_cells=57098 die_area_um2=33873 core_area_um2=33034 cell_area_um2=11286 wire_length_um=4.8227e+05 power_mw=163.4
   OPEN  rtl          3 of 6 items passed, 1749 s

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23 (run 20's layout)
     - Run 26 (release 1.1, run 25's layout)
   * - lock
     - pass
     - pass
   * - design, bench, coverage, mutants
     - pass
     - pass
   * - size, structure, crossings, equiv, gatesim
     - pass (57,098 synthesized cells)
     - pass, same
   * - placement, macros, grid, routing, drc, lvs
     - pass
     - pass
   * - power
     - 163.47 mW
     - 163.45 mW
   * - ir, VDD and VSS
     - 0.94 %
     - 0.919 % and 0.695 % (6.43 and 4.86 mV, at a macro clock buffer)
   * - slack, func: setup SS / TT / FF
     - +21.2 / +125.7 / +174.7 ps
     - +23.4 / +128.8 / +178.6 ps
   * - slack, func: hold SS / TT / FF
     - +23.0 / +15.7 / +3.8 ps
     - +20.9 / +15.4 / +4.45 ps
   * - slack, shift: setup SS, worst hold
     - +744.3 ps, +3.8 ps
     - +744.5 ps, +4.45 ps
   * - clocks: clock slew TT, port skew SS
     - 27.7 ps, 18.4 ps
     - 30.2 ps, 18.6 ps (limit 45.2)
   * - electrical
     - 0 pins over
     - 0 pins over, worst slew 286 ps of 320
   * - rtl
     - open under its ``tool:`` row
     - open under its ``tool:`` row: 179 of 179 outputs, 15,223 of 17,925
       next states and 2,600 of 2,636 macro inputs differ; clocks and resets
       of 15,717 registers proved
   * - goals
     - pass
     - pass (symbol cycles 13,239; die area 33,872.8 um2)

The worst setup path at SS is ``re_ready`` to ``re_data[127]_reg/D``
(+23.4 ps), an input-port path. The worst hold at FF is a FIFO macro's write
mask, ``g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[2]`` from
``write_enable_reg`` (+4.45 ps): sign-off reads the flow's +4.5 ps, and the
ECO round's second round (run 25) did not reach it. Release 1.1 aims at +5 ps;
this misses it by 0.55 ps.

The ``rtl`` row was tried again, as sign-off asks of every ``tool:`` row: the
same outputs, registers and macro inputs differ, and the clocks and resets of
every register are proved equal, as before.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run 23
     - Run 26
   * - floorplan and scan, final database
     - 34 of 34
     - 34 of 34 (starting utilization 52.85 %, final 56.66 %; spare cells in
       every region; chains 1,000 to 1,001 and 125 flops)
   * - scan shift, final netlist
     - 17 of 17 (run again by hand with the ICGx4 model)
     - 17 of 17 chains, 1,129 cycles
   * - four-state reset, RTL and final netlist
     - pass (final netlist, run again by hand)
     - pass, both
   * - hand-off views
     - pass
     - pass, worst 1.10 ps; fast clock-to-output at most 0.60 of the slow one
   * - RTL against final netlist, inverted phase
     - pass
     - pass, 35,093 points, 86 spare flops without RTL register
   * - wire delay, stage delay within 10 %
     - 90.9 % of 6,353 nets
     - 91.1 % of 6,377 nets (placement estimate 84.6 %)
   * - slack lost from the clock tree
     - FAIL: 29 endpoints over 60 ps in each mode, worst 90.1 ps
     - FAIL: 3 endpoints over 60 ps in each mode, worst 77.6 ps
   * - SLVT share
     - 2.8 %
     - 2.8 %

The slack-loss report in func, its head:

.. code-block:: text

   endpoint                                                       cts  routed   loss launch   data capture  origin
   spare_flop_6_0/SI                                            670.0   592.4   77.6  -28.9   97.6     8.9  1 hold cell added after the clock tree (hold14979)
   g_stream[7].u_stream_fifo.u_low.u_macro/wdata_in[9]          328.9   262.9   65.9  -12.6   60.8    17.7  wire, no new or resized cell on the path [macro, estimate]
   u_gather_xbar.d2_candidates[305]_reg/SI                      694.5   633.4   61.0  -25.5   82.4     4.1  1 hold cell added after the clock tree (hold15010)
   u_re_output.skid_data[12]_reg/D                              218.5   160.0   58.4   -4.4   51.4    11.5  wire, no new or resized cell on the path
   ...
   mode func: FAIL (3 endpoints lose more than 60 ps)
   ...
   differences: 64 pins held by test_mode in one mode and no endpoint in the other,
   and 6 compared in func and held by a reset port in shift;
   other differences: 0
   mode shift: FAIL (3 endpoints lose more than 60 ps)

The loss by percentile in func is 21.5 ps at the 99th and 42.1 ps at the
99.9th. Of the three endpoints over the margin, two are scan inputs behind one
HB1xp67 from the ECO round, each with over 590 ps of routed slack, and one is a
FIFO macro's write-data pin whose wire lost 60.8 ps on the macro's estimate.
The descriptor macros' write-data pins of run 20 are gone from the list: with
this placement the ECO round gave them no cell. Shift compares the same
endpoints as func apart from the 64 test-enable pins and the 6 reset pins,
which the check proves held.
