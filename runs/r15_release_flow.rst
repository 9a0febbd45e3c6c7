Run 15: the flow from a clean checkout, hold repaired after the snapshot with the smallest delay cell
=====================================================================================================

``make signoff NUM_THREADS=8`` in a clean clone of commit 2abc795, with an
empty environment (only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and ``TMPDIR`` set), on a new machine with an empty build
folder. Nothing was pulled into the clone during the run: every stage, from
the technology set-up to the views and the sign-off, ran on that one commit.
Run 16 is the sign-off part of the same command. Timing in this record is the
flow's own, at SS and FF, ``func`` constraints with ``scan_en`` left free.

The change against run 13
-------------------------

Run 14's slack-loss report put all ten endpoints that lost more than the 60 ps
clock-tree margin through a cell behind one hold cell added after the
clock-tree snapshot, with losses of 65 to 125 ps, for hold misses of a few ps.
``repair_timing -hold`` inserts one buffer type throughout, the one with the
most hold delay per area among the cells it may use; in this flow that is
HB4xp67 (about 75 ps at SS for a small load, from the kit's Liberty). Commit
2abc795 offers global route and the ECO round HB1xp67 alone (13 to 15 ps at
FF, 22 to 28 ps at SS). The hold repair before the snapshot is unchanged and
still uses HB4xp67.

Stages
------

The placement is run 13's (59,129 placed cells, +64.8 ps at detailed
placement), and the clock tree ends with run 13's slack (+14.3 ps, hold +15.8
and +8.7 ps) and one hold cell more (2,843 against 2,842): the stages before
global route have the same inputs in both runs, and the tree stage's own
global-route estimate varies a little from run to run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Cells
     - Hold cells
     - Utilization
     - Time
   * - placement (global and detailed)
     - +64.8
     -
     - 59,129
     -
     - 53.7 %
     - 20 min
   * - clock tree
     - +14.3
     - +15.8, +8.7
     - 65,787
     - 2,843
     - 56.5 %
     - 28 min
   * - global route
     - +5.1
     - +14.2, +6.3
     - 65,807
     - 2,845
     - 56.6 %
     - 8 min
   * - detailed route, extracted
     - +28.0
     - -16.2, -14.4
     - 65,807
     - 2,845
     - 56.6 %
     - 81 min
   * - ECO round, extracted
     - +28.0
     - +8.0, +2.0
     - 65,813
     - 2,851
     - 56.6 %
     - 63 min (both sessions)

Global route had no overflow (612 mm of wire). Detailed routing ended with 0
violations.

Hold cells after the snapshot
-----------------------------

.. code-block:: text

   global route:  [INFO RSZ-0046] Found 18 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 2 hold buffers.
   ECO round:     [INFO RSZ-0046] Found 5 endpoints with hold violations.
                  [INFO RSZ-0032] Inserted 6 hold buffers.

The database after global route holds 2,830 HB4xp67_ASAP7_75t_R cells from the
clock-tree stage and 2 HB1xp67_ASAP7_75t_R cells from global route (hold15519
and hold15520); run 13 had 4 HB4xp67 cells there. The ECO round's 6 cells are
HB1xp67 too, for 5 endpoints whose worst miss was -16.2 ps at SS and -14.4 ps
at FF; it ended with +2.75 ps at the worst of them.

The ECO round
-------------

The detailed router of the ECO round stopped in session 1 on the same pin as in
run 13, on a net the ECO had not touched:

.. code-block:: text

   [ERROR DRT-1231] Pin u_sort_network.g_stage\[1\].g_level\[1\].records_q\[45\]_reg/SE does not have access point
   ECO: session 1 stopped with DRT-1231 on u_sort_network.g_stage\[1\].g_level\[1\].records_q\[45\]_reg/SE; starting session 2
   ECO: ... net scan_enable_0_116_out is routed again

Session 2 repaired the same endpoints, routed 13 nets again and reached 0
violations after four iterations (45, 1, 1, 0). The round took 63 minutes,
about half of it in the stopped first session.

.. code-block:: text

   cells new, resized or moved 6, nets routed again 13, router session 2, router violations 0
   clk     ss insertion 297.0 to 361.7 ps, mean 321.6, skew 64.7, port registers -24.5 to 16.6 ps from the mean
   clk     ff insertion 174.6 to 231.0 ps, mean 192.7, skew 56.3, port registers -13.5 to 18.9 ps from the mean
   reg_clk ss insertion 90.0 to 96.5 ps, mean 93.6, skew 6.5, port registers -3.6 to 2.9 ps from the mean
