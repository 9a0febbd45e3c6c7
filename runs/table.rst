Runs
====

Each row is one run of the flow. WNS and TNS are setup at the SS corner in the
``func`` mode from the flow's own timing at the stage reached, hold is the worst
hold slack at FF where the stage times it, area is standard-cell area.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 1
     - 0115038
     - synthesis, ``DESC_PER_LAYER`` 32
     -
     -
     -
     -
     -
     - 82,670 (units kept)
     - 11,104
   * - 2
     - 4ecd484 (RTL of 17:28)
     - detailed placement, global route probe
     - -25.0
     - -2,706
     - not timed
     - 0
     - not run
     - 64,992
     - 10,437
   * - 3
     - 4ecd484
     - detailed placement
     - -450.6
     - -2,617
     - not timed
     - not run
     - not run
     - 60,112
     - 10,372
   * - 4
     - c248910
     - detailed placement
     - +59.4
     - 0
     - not timed
     - not run
     - not run
     - 58,815
     - 10,261
   * - 5
     - 81f788a (RTL c248910)
     - detailed route, stopped (DRT-0255)
     - +20.1 (global route)
     - 0
     - +9.9 (FF, global route)
     - 0
     - stopped
     - 71,521
     - 11,821
   * - 6
     - 81f788a (RTL c248910)
     - GDS
     - +8.9
     - 0
     - -1.0 (SS), +1.0 (FF)
     - 0
     - 0 router violations
     - 71,663
     - 11,831
   * - 7
     - fb4645a to 8bf4f9a
     - whole sign-off of run 6 (runs/r07_signoff.rst)
     - +8.9
     - 0
     - +1.4 (SS), +1.0 (FF)
     -
     -
     -
     -
   * - 8
     - 832d260 and trials
     - clock-tree, scan-enable and grid trials on run 6's databases
       (runs/r08_tree_and_grid_trials.rst)
     - +10.2 (clock tree, trial B)
     - 0
     - +3.4 (FF, clock tree)
     -
     -
     - 64,716 (clock tree)
     - 11,125
   * - 9
     - 297c0d4, ECO script aef9821
     - GDS from a clean checkout, ECO stage included
       (runs/r09_closure_flow.rst)
     - +24.1
     - 0
     - +10.2 (SS), +5.1 (FF)
     - 0
     - 0 router violations
     - 65,769
     - 11,249
   * - 10
     - 1e626b3, then 4ed1eae
     - whole sign-off of run 9 by ``make signoff`` (runs/r10_signoff.rst):
       SIGNOFF OPEN, open rtl (``tool:``)
     - +24.1
     - 0
     - +10.2 (SS), +5.1 (FF)
     - 0
     - 0
     - 65,769
     - 11,249
   * - 11
     - 69dc4bd, ``CTS_HOLD_MARGIN_PS`` 25
     - clock tree on run 9's placement (runs/r11_tree_hold_margin.rst)
     - -22.2 (clock tree)
     - -624
     - +9.2 (FF, clock tree)
     -
     -
     - 77,492 (clock tree)
     - 12,444
   * - 12
     - 6f4c44c (before the commit, same content)
     - clock tree and global route on run 9's placement, hold repaired on a
       global-route estimate before the snapshot
       (runs/r12_hold_before_snapshot.rst)
     - +22.0 (global route)
     - 0
     - +5.1 (FF, global route)
     - 0
     -
     - 65,888 (global route)
     - 11,261
   * - 13
     - 6f4c44c, ECO stage of 349ba2e
     - GDS from a clean checkout, hold repaired before the clock-tree
       snapshot, ECO stage in a second session (runs/r13_release_flow.rst)
     - +25.9
     - 0
     - +6.0 (SS), +2.1 (FF)
     - 0
     - 0 router violations
     - 65,815
     - 11,254
   * - 14
     - 349ba2e
     - whole sign-off of run 13 in the same ``make signoff``
       (runs/r14_signoff.rst): SIGNOFF OPEN, open rtl (``tool:``); own
       slack-loss check 12 endpoints over 60 ps
     - +25.9
     - 0
     - +7.9 (SS), +2.1 (FF)
     - 0
     - 0
     - 65,815
     - 11,254
   * - 15
     - 2abc795
     - GDS from a clean checkout on a new machine, hold repaired after the
       clock-tree snapshot with HB1xp67 only (runs/r15_release_flow.rst)
     - +28.0
     - 0
     - +8.0 (SS), +2.0 (FF)
     - 0
     - 0 router violations
     - 65,813
     - 11,253
   * - 16
     - 2abc795
     - whole sign-off of run 15 in the same ``make signoff``
       (runs/r16_signoff.rst): SIGNOFF OPEN, open rtl (``tool:``); own
       slack-loss check 1 endpoint over 60 ps in each mode
     - +25.6
     - 0
     - +4.9 (SS), +2.0 (FF)
     - 0
     - 0
     - 65,813
     - 11,253
   * - 17
     - 2abc795
     - synthesis, flat pass only, registers stored in their RTL phase
       (runs/r17_register_phase.rst)
     -
     -
     -
     -
     -
     - 72,440 (57,098 as stored inverted)
     - 16,669 (16,020)
   * - 18
     - 2abc795
     - hold-cell census of run 15's final database, no new build
       (runs/r18_hold_census.rst)
     -
     -
     - +2.0
     -
     -
     - 65,813 (2,851 hold cells)
     - 11,253
   * - 19
     - 98d6961
     - clock-tree trials on run 15's placement, tree stage only
       (runs/r19_tree_trials.rst)
     - +37.3
     - 0
     - +9.0
     -
     -
     - 64,866 (1,923 hold cells)
     - 11,159
   * - 21
     - 831420d with the ECO check of the next commit
     - ECO round alone on run 15's detailed route, 3 threads
       (runs/r21_eco_router_stop.rst): one router session, 0 violations
     - +28.0
     - 0
     - +2.0
     - 0
     - 0 router violations
     - 65,813
     - 11,253
   * - 22
     - 2abc795 and 0869770 with mirror_cells
     - tree stage alone on run 15's placement, six runs at 4 threads
       (runs/r22_tree_repeatability.rst): equal databases with mirror_cells
     - +14.3
     - 0
     - +8.7
     -
     -
     - 2,922 hold cells
     -
   * - 20
     - 98d6961, stages from 831420d and 39f1b60
     - the flow to GDS with the new tree, the monitor corridor and spare
       cells (runs/r20_tree_corridor_spares.rst)
     - +21.2
     - 0
     - +23.0 (SS), +3.8 (FF)
     - 0
     - 0 router violations
     - 66,178
     - 11,317
   * - 23
     - 0869770
     - whole sign-off of run 20 (runs/r20_tree_corridor_spares.rst):
       SIGNOFF OPEN, open rtl (``tool:``); own slack-loss check 29 endpoints
       over 60 ps in each mode
     - +21.2
     - 0
     - +23.0 (SS), +3.8 (FF)
     - 0
     - 0
     - 66,178
     - 11,317
   * - 24
     - f16e76c and 7ed7953, on run 20's databases
     - ECO stage alone, second round with ``repair_timing`` and the pin-level
       repair tried (runs/r24_eco_second_round.rst): ``repair_timing`` adds
       nothing where its estimate misses
     - +21.2
     - 0
     - +3.8
     -
     - 0 router violations
     - 66,179
     - 11,317
   * - 25
     - f16e76c, clean checkout
     - release 1.1: the flow to GDS (runs/r25_release_flow.rst); the first
       start was stopped in the ECO stage for want of memory, the second
       rebuilt from that stage
     - +22.6
     - 0
     - +4.5
     - 0
     - 0 router violations
     - 65,878
     - 11,287
   * - 26
     - f16e76c, clean checkout
     - release 1.1: whole sign-off of run 25 (runs/r26_signoff.rst): SIGNOFF
       OPEN, open rtl (``tool:``); own slack-loss check 3 endpoints over 60 ps
       in each mode
     - +23.4
     - 0
     - +4.45 (SS +20.9)
     - 0
     - 0
     - 65,878
     - 11,287
   * - 27
     - f16e76c, 7ed7953 from the ECO stage, second clean checkout
     - second build of the release commit, equal to run 25 through the ECO
       round's first round; pin-level second round
       (runs/r27_second_build.rst), not signed off
     - +22.6
     - 0
     - +8.0
     - 0
     - 0 router violations
     - 65,884
     - 11,287
   * - 28
     - e6d3b2b, clean checkout
     - INVx1 dummy loads in the tree stage; cut off with its machine in the
       ECO stage (runs/r28_dummy_loads.rst): the tree stage's repair took
       another course, swap taken out
     - +18.1 (global route)
     -
     - +8.5 (global route)
     - 0
     - 0 router violations
     - 66,151 (global route)
     -
   * - 29
     - f16e76c, run 25's layout
     - sign-off's ``rtl`` check alone, tried again (runs/r29_rtl_retry.rst):
       the same result
     -
     -
     -
     -
     -
     -
     -
   * - 30
     - 6c60ad0, clean checkout
     - release 1.1.1: the flow to GDS (runs/r30_release_flow.rst), equal to
       runs 25 and 27 through the ECO round's first round; pin-level second
       round
     - +22.6
     - 0
     - +8.0
     - 0
     - 0 router violations
     - 65,884
     - 11,287
   * - 31
     - 6c60ad0, clean checkout
     - release 1.1.1: whole sign-off of run 30 (runs/r31_signoff.rst): SIGNOFF
       OPEN, open rtl (``tool:``); hold +8.0 ps; own slack-loss check 3
       endpoints over 60 ps in each mode
     - +23.4
     - 0
     - +8.0 (SS +20.9)
     - 0
     - 0
     - 65,884
     - 11,287
   * - 32
     - 4b6680e with the first hold-trim stage (uncommitted)
     - trim, ECO round and final on release 1.1.1's routed database
       (runs/r32_hold_trim_trial.rst): 56 chains removed, 352 dummy loads
       INVx1; sign-off power alone 162.93 mW
     - +22.6
     - 0
     - +8.0
     - 0
     - 0 router violations
     - 65,842
     - 11,236
   * - 33
     - 59bdd85, clean checkout
     - release 1.1.2: the flow to GDS (runs/r33_release_flow.rst), equal to
       runs 25, 27, 30 and 32 through detailed routing; hold-trim stage
       (56 chains removed, 2,113 HB4xp67 made smaller, dummy loads INVx1)
     - +22.6
     - 0
     - +8.0
     - 0
     - 0 router violations
     - 65,840
     - 11,155
   * - 34
     - 59bdd85, clean checkout
     - release 1.1.2: whole sign-off of run 33 (runs/r34_signoff.rst): SIGNOFF
       OPEN, open rtl (``tool:``); hold +8.0 ps; power 162.92 mW; own
       slack-loss check 3 endpoints over 60 ps in each mode
     - +23.1
     - 0
     - +8.0 (SS +20.4)
     - 0
     - 0
     - 65,840
     - 11,155
   * - 35
     - 59bdd85 (flow files copied into run 32's build folder)
     - second build of the trim and ECO stages (runs/r35_second_build.rst):
       ``8_trim``, ``9_eco`` and ``final`` equal run 33's files
     - +22.6
     - 0
     - +8.0
     - 0
     - 0 router violations
     - 65,840
     - 11,155
   * - 36
     - ca47dc8, clean checkout, new machine
     - release 1.1.3: the flow to GDS (runs/r36_release_flow.rst); other
       database files than run 33's from global placement on, every recorded
       figure equal
     - +22.6
     - 0
     - +8.0
     - 0
     - 0 router violations
     - 65,840
     - 11,155
   * - 37
     - 641f1d7, run 36's build
     - sign-off with ``test_mode`` free in shift and bounded to 904 ps
       (runs/r37_signoff.rst): SIGNOFF FAIL, shift setup -51.2 ps at SS on
       ``test_mode``'s fanout
     - +23.1
     - 0
     - +8.0
     - 0
     - 0
     - 65,840
     - 11,155
   * - 38
     - d5a659c, run 36's build
     - sign-off with ``test_mode`` bounded to 10 ns (runs/r37_signoff.rst):
       SIGNOFF OPEN, open rtl (``tool:``); own slack-loss check also counts
       the 64 clock-gate test pins as mode differences
     - +23.1
     - 0
     - +8.0
     - 0
     - 0
     - 65,840
     - 11,155
   * - 39
     - a5ff83e, run 36's build
     - release 1.1.3: whole sign-off (runs/r39_signoff.rst): SIGNOFF OPEN, open rtl
       (``tool:``); hold +8.0 ps; 162.92 mW; shift times every register
     - +23.1
     - 0
     - +8.0
     - 0
     - 0
     - 65,840
     - 11,155
   * - 40
     - 0224083, run 36's build
     - release 1.1.3: own checks (``make checks``, runs/r39_signoff.rst):
       slack-loss check 3 endpoints over 60 ps in each mode, wire delay
       22.0 % against 90 %, every other check passes
     - +23.1
     - 0
     - +8.0
     - 0
     - 0
     - 65,840
     - 11,155
