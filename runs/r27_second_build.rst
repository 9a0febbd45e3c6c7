Run 27: a second build of the release commit, with the pin-level ECO round
==========================================================================

``make final NUM_THREADS=8`` in a second clean clone of commit f16e76c, in an
empty environment and an empty build folder of its own, started at the same
time as the release build (run 25) on the same machine. While its detailed
routing ran, the clone was moved to commit 7ed7953 (its change against f16e76c
is ``runs/r27_eco_pins.patch``), which changes only the
ECO round's second round (``repair_hold_at_pins``, run 24) and adds that
procedure to ``flow/scripts/backend.tcl``; no stage that had started read the
changed files. So this run is two things: a repeat of the release build up to
the ECO round's first round, and a trial of the pin-level second round on the
release's own database. It is not a release build.

Repeatability
-------------

Every database that both builds wrote with the same scripts is the same file:

.. code-block:: text

   0600e2bb2252e3294d891c26a3da75d5  1_synth.v        (runs 25 and 27, and run 20)
   06c2f86a38d9ce03bc591ee96744f131  2_floorplan.odb  (runs 25 and 27)
   18d4d1d9ad90c7932b57fa0a5af8a1e4  3_pdn.odb        (runs 25 and 27, and run 20)
   3c7c067001dff58170c67aa76ec8bb66  4_gplace.odb     (runs 25 and 27)
   e1c2dd58d03df5a44201df3d9e0e6034  5_dplace.odb     (runs 25 and 27)
   ae6c1c3cbc2f93a8e9d3c339259a0a9e  6_cts.odb        (runs 25 and 27)
   11c877d9c1bd5c3a87ecad55d79b2325  7_grt.odb        (runs 25 and 27)
   bda2fba99a7805eb16dd874d0c99d99a  8_drt.odb        (runs 25 and 27)
   027636cfc0ebb5b33c1da92c1d724537  9_eco_round1.odb (runs 25 and 27)

The SPEF files of detailed routing differ only in the ``*DATE`` line of their
header. The tree stage, whose own global-route estimate varied from run to run
up to run 15, now repeats: the mirroring of commit 4bb7b80 (run 22) was the
step that varied. Run 20's placement differs from these (its detailed
placement still used ``optimize_mirroring``).

The pin-level second round
--------------------------

The first round ended at +4.5 ps at FF, as in run 25. The second round, on
that round's extraction:

.. code-block:: text

   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[2] hold 4.5 ps setup 616.9 ps, 1 of 1 cells
   hold at pin: g_stream[2].u_stream_fifo.g_slot[3].beat[28]_reg/SI hold 4.5 ps setup 691.7 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[1] hold 4.8 ps setup 627.0 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[3] hold 4.8 ps setup 633.5 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[0] hold 4.9 ps setup 640.1 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[4] hold 4.9 ps setup 646.9 ps, 1 of 1 cells
   hold at pin: u_sort_network.g_stage[1].g_level[1].tag_q[5]_reg/D hold 7.8 ps setup 711.7 ps, 1 of 1 cells
   hold at pins: 7 endpoints under 8 ps, 7 HB1xp67 cells
   round 2: cells new, resized or moved 7, nets routed again 11, router session 1, router violations 0

.. list-table:: The flow's own timing on the extraction, ``func`` with ``scan_en`` free
   :header-rows: 1

   * - After
     - Setup SS
     - Hold SS
     - Hold FF
     - Hold cells
   * - detailed routing
     - +22.7 ps
     - +11.9 ps
     - +1.3 ps
     - 2,301
   * - ECO round 1 (55 HB1xp67)
     - +22.6 ps
     - +20.9 ps
     - +4.5 ps
     - 2,367
   * - ECO round 2, pin level (7 HB1xp67)
     - +22.6 ps
     - +20.9 ps
     - +8.0 ps
     - 2,374

Every endpoint of round 2 got one cell, and hold at FF reached the round's
8 ps margin after routing and extraction, where run 25's second round with
``repair_timing`` stays at +4.5 ps. In run 20 sign-off read the same hold as
the flow's extraction (+3.8 ps); this run was not signed off, so its +8.0 ps
is the flow's figure alone. Clock figures after the round are those of
detailed routing: ``clk`` at SS 275.8 to 321.0 ps, skew 45.2 ps.

The hold census of this run's final database (``make -f checks/Makefile
hold-census`` in its clone):

.. code-block:: text

   2374 hold cells: 2298 HB4xp67_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_SL, 1 BUFx2_ASAP7_75t_R, 74 HB1xp67_ASAP7_75t_R
   kind                chains   cells    pins  endpoints
   macro address           61      61      61         61
   macro enable             8       8       8          8
   macro write mask         8       8      12          8
   macro write data        52      52      52         52
   flop SI                569     569     569        569
   flop D                  38      38      38         38
   other logic           1632    1638    1744       1479
   1349 chains (1350 cells) whose path has a slack of 0 or more at FF and SS without them

The ECO stage took 90 minutes for both rounds, each a full router pass over
the block, with the other build routing beside it.

Memory
------

The second round runs in a new session while the first one waits for it,
holding its own 16 GB. With both builds in their second round at the same
time, the machine's 47 GB ran out and the kernel stopped run 25's ECO session
(two ``openroad.bin`` processes killed, each about 16 GB); this run went on.
Two flows can no longer share this machine during their ECO rounds unless the
second round runs as a stage of its own.
