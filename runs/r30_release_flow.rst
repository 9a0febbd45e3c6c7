Run 30: release 1.1.1, the flow from a clean checkout
=====================================================

``make signoff NUM_THREADS=8`` in a clean clone of commit 6c60ad0, beside the
specification's lock, on a new machine, with an empty environment (only
``PATH``, ``HOME`` (a new empty folder), ``FLOW_HOME``, ``PDK_ROOT``,
``PYTHON_EXE`` and ``TMPDIR`` set) and an empty build folder. Every stage ran
on that one commit, in one start, from 11:31 to 13:09 (98 minutes, flow and
sign-off). Run 31 is the sign-off part of the same command. Timing in this
record is the flow's own, ``func`` constraints with ``scan_en`` left free.

What changed against release 1.1 (f16e76c)
------------------------------------------

* The ECO stage's second round inserts one HB1xp67 at each endpoint pin under
  its 8 ps margin on its own extraction (``repair_hold_at_pins`` in
  ``flow/scripts/backend.tcl``, run 27), in place of ``repair_timing``, which
  reaches only what its estimate shows (runs 24 and 25).
* ``checks/eco_cells.tcl`` counts the ECO stage's cells per pin in ``make
  checks``.
* The tree stage's code is release 1.1's: the INVx1 dummy loads of run 28 were
  taken out again (only a comment differs).

Repeatability
-------------

Every database up to the ECO stage's first round is the same file as in
runs 25 and 27 (a third build on a third machine):

.. code-block:: text

   0600e2bb2252e3294d891c26a3da75d5  1_synth.v
   06c2f86a38d9ce03bc591ee96744f131  2_floorplan.odb
   18d4d1d9ad90c7932b57fa0a5af8a1e4  3_pdn.odb
   3c7c067001dff58170c67aa76ec8bb66  4_gplace.odb
   e1c2dd58d03df5a44201df3d9e0e6034  5_dplace.odb
   ae6c1c3cbc2f93a8e9d3c339259a0a9e  6_cts.odb
   11c877d9c1bd5c3a87ecad55d79b2325  7_grt.odb
   bda2fba99a7805eb16dd874d0c99d99a  8_drt.odb
   027636cfc0ebb5b33c1da92c1d724537  9_eco_round1.odb
   177233c1577b11ae14dab05de32bbdde  9_eco.odb

So the stage figures up to the first ECO round are run 25's
(runs/r25_release_flow.rst): setup SS +10.2 ps at the tree, +23.7 ps at global
route (no overflow), +22.7 ps after detailed routing (0 violations); hold at
FF +1.3 ps after routing and +4.5 ps after round 1 (66 HB1xp67 for 69
endpoints). The second round's output is the same, line for line, as run 27's
on the same database; run 27's ``9_eco.odb`` checksum was not kept, so the
final database is compared through its figures only.

The ECO round
-------------

.. code-block:: text

   ECO: worst hold 4.5 ps after round 1 is under the target of 6 ps; round 2 follows
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[2] hold 4.5 ps setup 616.9 ps, 1 of 1 cells
   hold at pin: g_stream[2].u_stream_fifo.g_slot[3].beat[28]_reg/SI hold 4.5 ps setup 691.7 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[1] hold 4.8 ps setup 627.0 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[3] hold 4.8 ps setup 633.5 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[0] hold 4.9 ps setup 640.1 ps, 1 of 1 cells
   hold at pin: g_stream[3].u_stream_fifo.u_high.u_macro/wmask_in[4] hold 4.9 ps setup 646.9 ps, 1 of 1 cells
   hold at pin: u_sort_network.g_stage[1].g_level[1].tag_q[5]_reg/D hold 7.8 ps setup 711.7 ps, 1 of 1 cells
   hold at pins: 7 endpoints under 8 ps, 7 HB1xp67 cells
   round 2: cells new, resized or moved 7, nets routed again 11, router session 1, router violations 0

Both rounds ran in one router session each with 0 violations; the stage took
26 minutes. After round 2 the flow reads setup +22.6 ps at SS and hold +8.0 ps
at FF. ``checks/eco_cells.tcl`` on ``9_eco.odb`` against ``8_drt.odb``: 73 new
instances, all HB1xp67, on 73 pins, one each (``eco_cells: PASS``).

The clock tree
--------------

``build/flow/reports/9_eco_clocks.txt``:

.. code-block:: text

   clk      ss   16004    275.8    321.0    294.4     45.2      376    -18.6     14.5  u_desc_intake.port_data[50]_reg/CLK
   clk      ss      20    247.1    312.6   (macro clock pins)
   clk      ff   16004    165.5    202.6    179.0     37.1      376    -11.6     11.6  u_desc_intake.port_data[50]_reg/CLK
   reg_clk  ss     125     90.4     96.8     94.0      6.3       78     -3.5      2.8  reg_rdata[1]_reg/CLK

``clk`` spreads 45.2 ps at SS, against 40 ps, and its latest register is at
321.0 ps, against 300 ps: the same tree as release 1.1.

Hold cells
----------

The hold census of the final database (``make -f checks/Makefile hold-census``
on this run's files, 4 threads, 103 s) gives run 27's figures:

.. code-block:: text

   2374 hold cells: 2298 HB4xp67_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_SL, 1 BUFx2_ASAP7_75t_R, 74 HB1xp67_ASAP7_75t_R
   kind                chains   cells    pins  endpoints  cells by type
   macro address           61      61      61         61  61 HB4xp67
   macro enable             8       8       8          8  8 HB4xp67
   macro write mask         8       8      12          8  2 HB4xp67, 1 BUFx2, 5 HB1xp67
   macro write data        52      52      52         52  52 HB4xp67
   flop SI                569     569     569        569  542 HB4xp67, 27 HB1xp67
   flop D                  38      38      38         38  1 BUFx4, 36 HB4xp67, 1 HB1xp67
   other logic           1632    1638    1744       1479  1597 HB4xp67, 41 HB1xp67
   1349 chains (1350 cells) whose path has a slack of 0 or more at FF and SS without them

By cause at FF, 235 endpoints own a chain for a macro input, 1,361 for skew
between leaves and 578 for a scan input. 2,374 cells against the target of
1,200: the tree stage's 2,298 HB4xp67 are release 1.1's, and 1,349 of the
chains are not needed on the routed extraction, so the tree stage's repair on
its own global-route estimate still over-repairs.
