Runs 39 and 40: sign-off and own checks of release 1.1.3
========================================================

Run 39 is ``make signoff NUM_THREADS=8`` in run 36's clone and build folder,
checked out at a5ff83e, with the environment of run 36, from 06:46 to 07:05:
make found every flow stage up to date by content, and ran the own checks
(``make checks``, log in ``build/checks.log``) beside
``signoff run signoff/rem.toml --record -j 12``. ``runs/signoff.csv`` is this
run's record. Run 40 is ``make checks`` in the same clone, checked out at
0224083 (release 1.1.3), which differs from a5ff83e in the slack-loss
check's reading of driver cones alone; it changes no input of the sign-off
command. Make ended with exit 2 in both, because the own slack-loss and
wire-delay checks fail, so ``--release`` was not run. The layout is
release 1.1.2's in every recorded figure (run 36); no earlier ECO script or
patch was retired.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN rem (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_symbol_cycles=13239 bench_underflow_cycles=0 bench_layer_cycles=821 synth_cells=57098 die_area_um2=33873 core_area_um2=33034 cell_area_um2=11155 wire_length_um=4.8228e+05 power_mw=162.92 period_ns=0.904 setup_slack_ns=0.023069 hold_slack_ns=0.008012 timed_endpoints=70128 exceptions=16 excepted_endpoints=2680 max_delays_ns=10.904
   PASS  slack        36 of 36 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 762 s
   PASS  constrained  19 of 19 items passed, 762 s
   PASS  exceptions   3 of 3 items passed, 762 s
   PASS  sdc          21 of 21 items passed, 762 s
   OPEN  rtl          3 of 6 items passed, 902 s

.. list-table::
   :header-rows: 1

   * - Check
     - Run 34 (release 1.1.2)
     - Run 39 (release 1.1.3)
   * - slack, func: setup SS / TT / FF
     - +23.1 / +128.2 / +178.0 ps
     - the same
   * - slack, func: hold SS / TT / FF
     - +20.4 / +14.2 / +8.0 ps
     - the same
   * - slack, shift: setup SS / TT / FF, hold SS / TT / FF
     - +744.5 / +796.4 / +824.2 ps, worst hold +8.0 ps
     - +744.5 / +796.4 / +824.2 ps, +20.4 / +14.2 / +8.0 ps
   * - timed endpoints, exceptions, excepted endpoints
     - 70,063, 15, 320
     - 70,128, 16, 2,680
   * - clocks: clock slew TT, port skew SS, ``clk`` skew
     - 30.8 ps, 19.0 ps, 45.8 ps
     - the same
   * - power; IR drop, worst rail
     - 162.92 mW; 0.818 %
     - the same
   * - rtl
     - open under its ``tool:`` row (794 s)
     - open under its ``tool:`` row: 179 of 179 outputs, 15,223 of 17,925
       next states and 2,600 of 2,636 macro inputs differ (902 s), the same
       result as in every sign-off since run 10
   * - every other check
     - pass
     - pass

The shift SDC now times every register. The worst shift setup path is still
``host_rdata[13]_reg`` to ``reg_rdata[13]_reg`` (+744.5 ps at SS), so the
paths that the gates' registers and ``test_mode`` add have more slack; hold
in shift equals func at every corner, its worst path being func's
(``u_desc_fetch.list_slot[14]_reg`` to
``u_sort_network.g_stage[4].g_level[3].records_q[184]_reg/SI``). The
exceptions count one more (the hold waiver on ``test_mode``), and 2,360 more
endpoints are excepted than in run 34, with the exceptions on ``test_mode``
added. Sign-off reports
``max_delays_ns`` as 10.904; the lock sets no limit on it.

Every register clocked in each mode
-----------------------------------

``make -f checks/Makefile mode-sdc``, from the SDCs that the views hand over
(``build/flow/views/rem_top_func.sdc`` and ``rem_top_shift.sdc``) on the final
database. Its reports (``build/checks/mode_sdc_func.txt`` and
``mode_sdc_shift.txt``) were written in run 38 (d5a659c); the script and both
SDCs are the same in a5ff83e and 0224083, so make found them up to date in
runs 39 and 40:

.. code-block:: text

   Registers and endpoints in func, SDC rem_top_func.sdc, database final.odb, SS
     edge-triggered registers               16149
     of them with a clock edge at the pin   16149
     unclocked register or latch pins           0
     endpoints check_setup calls unconstrained  3
       of them bounded by a set_max_delay       3
       unconstrained                            0
     lines of check_setup not understood        0
   mode_sdc: pass (func)
   Registers and endpoints in shift, SDC rem_top_shift.sdc, database final.odb, SS
     edge-triggered registers               16149
     of them with a clock edge at the pin   16149
     unclocked register or latch pins           0
     endpoints check_setup calls unconstrained 64
       of them bounded by a set_max_delay      64
       unconstrained                            0
     lines of check_setup not understood        0
   mode_sdc: pass (shift)

Before, with the shift SDC of release 1.1.2 on the same database (runs 37
and 38's record): 3,906 of 16,149 registers with a clock edge and 17,957
unconstrained endpoints.

Own checks
----------

Run 40's results, the same as run 39's where both ran:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 40
   * - floorplan and scan, final database
     - 34 of 34
   * - scan shift, final netlist
     - 17 of 17 chains
   * - four-state reset, RTL and final netlist
     - pass, both (0 unknown samples, 200 cycles after reset)
   * - hand-off views
     - pass, worst 1.10 ps (``desc_ready``)
   * - each mode's SDC in OpenSTA
     - pass, both modes
   * - RTL against final netlist, inverted phase
     - pass, 35,093 points
   * - ECO cells per pin, against ``8_trim``
     - pass, 85 HB1xp67 on 85 pins
   * - wire delay, placement and clock-tree estimate
     - FAIL: 22.0 % of 6,389 nets within 10 %, target 90 %
   * - slack lost from the clock tree
     - FAIL: 3 endpoints over 60 ps in each mode, worst 77.6 ps
   * - SLVT share
     - 2.8 %

Slack loss, the two modes against each other:

.. code-block:: text

   Endpoints of shift against func
                                       func   shift
     endpoints                        36844   36902
     compared                         35035   35093
     held by test_mode                    0       0
     held by a reset port                 0       6
     endpoints of this mode only          6      64
     differences: 64 pins held by test_mode in one mode and compared in the other,
     and 6 compared in func and held by a reset port in shift;
     other differences: 0
 
   mode shift: FAIL (3 endpoints lose more than 60 ps)
   endpoint                                                       cts  routed   loss launch   data capture  origin
   spare_flop_6_0/SI                                            670.0   592.4   77.6  -29.0   97.6     8.9  1 hold cell added after the clock tree (hold14979)
   g_stream[7].u_stream_fifo.u_low.u_macro/wdata_in[9]          328.9   262.6   66.2  -12.4   60.9    17.8  wire, no new or resized cell on the path [macro, estimate]
   u_gather_xbar.d2_candidates[305]_reg/SI                      694.5   632.6   61.8  -24.4   82.3     3.9  1 hold cell added after the clock tree (hold15020)

The three endpoints are those of runs 26, 31 and 34. Both modes are timed as
their SDCs stand; the 64 clock-gate test-enable pins, constant in func, are
shown held there by ``test_mode`` from the driver cone that the shift session
writes, and timed in shift from ``test_mode``.

Wire delay
----------

``build/checks/correlation/wire_delay.txt``, judged on the wire delay with
the placement and clock-tree estimate:

.. code-block:: text

   nets                             6389
   loads                            50366
   nets within 10%                  22.0% (target 90%)
   loads within 10%                 8.8%
   extracted wire delay, median     5.13 ps
   estimated wire delay, median     4.52 ps
   Where the error comes from
     each net's estimate scaled to its extracted total R and C: 36.6% within 10%, percentiles  0.651  0.848  0.974  1.127  1.589
                                       nets  within  median  scaled
     2 pins                            1920   24.2%   1.058   40.3%
     3 or 4 pins                       1802   26.7%   1.076   44.7%
     5 to 8 pins                       1163   30.1%   0.932   45.9%
     9 pins or more                    1504    7.1%   0.518   15.0%
     under 25% of route on M4 and up    1532    6.9%   0.608   28.5%
     25 to 50% of route on M4 and up     787   18.6%   0.743   34.3%
     50 to 75% of route on M4 and up     780   39.5%   0.945   44.6%
     75% or more of route on M4 and up    3290   25.7%   1.149   39.0%
   
   Beside the target, judging nothing: nets within 10%
     wire delay, global-route estimate (7_grt.odb; 29 loads that the
       stages after detailed routing changed left out)          23.8% of 6381
     stage delay (driver's slowest arc plus wire), placement     84.6% of 6389
     stage delay, global-route estimate                          90.3% of 6381
   
   wire delay correlation, placement and clock-tree estimate: FAIL (22.0% of 6389 nets within 10%, target 90%)

Before, in run 34: the stage delay with the global-route estimate, judged
then, 90.3 % of 6,381 (pass); the same figure is now reported beside the
target. The RC table report (Delay correlation) gives the causes. The
check's new version was seen to fail on a bad input when it was written:
made-up files with the estimate scaled by 1.3 gave 0.0 % and exit 1.

The hold cells
--------------

``make -f checks/Makefile hold-census`` on run 36's final database: 2,330
hold cells, 1,590 HB1xp67, 426 HB2xp67, 183 HB3xp67, 130 HB4xp67 and one
BUFx2, as in run 33.
