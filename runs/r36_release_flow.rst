Run 36: release 1.1.3, the flow on a new machine
================================================

``make final NUM_THREADS=8`` in a clean clone of commit ca47dc8, beside the
specification's lock, with an empty environment (only ``PATH``, ``HOME`` (a new
empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set)
and an empty build folder, from 03:52 to 05:57 (125 minutes). The machine is
new to this work (15 cores, a processor with AVX-512). Timing in this record is
the flow's own, ``func`` constraints with ``scan_en`` left free.

Release 1.1.3 is commit d5a659c. Its flow inputs (RTL, flow scripts, the
``func`` SDC, the RC table) are those of ca47dc8 and of release 1.1.2
(59bdd85); it changes the ``shift`` SDC and the own checks only. After this
run the same clone was checked out at 641f1d7 and then at d5a659c, and
``make signoff`` found every flow stage up to date by the content of its
inputs (runs 37 and 38).

Repeatability
-------------

The synthesized netlist, the floorplan and the grid are the files of run 33;
from global placement on, the databases are other files:

.. code-block:: text

   0600e2bb2252e3294d891c26a3da75d5  1_synth.v        (run 33: the same)
   06c2f86a38d9ce03bc591ee96744f131  2_floorplan.odb  (the same)
   18d4d1d9ad90c7932b57fa0a5af8a1e4  3_pdn.odb        (the same)
   c22ab571b0d31e0f8f933ceb7fdd2b86  4_gplace.odb     (run 33: 3c7c0670...)
   235f2e1884ae80c7c6fd97e355fc7ca3  5_dplace.odb
   47881e23fc68e5427a95a3270623d82d  6_cts.odb
   ede972f2e553511a5517e181cc65ca01  7_grt.odb
   6848f36660cf0e132492a7145f626516  8_drt.odb
   2c2038e1b9569b2fdc919903fcf3d099  8_trim.odb
   2b74ba55e5042806ee4e2d596e970ba3  9_eco_round1.odb
   efbaf9cf07640f1e9f91c042376f9b4c  9_eco.odb
   06b51d13f24bb8694fd91785399d6b8d  final.odb

Every figure that the stages report and that run 33 recorded is the same: the
trim stage's selection (56 of 2,295 chains removed, 2,113 cells made smaller,
4,492 nets routed again), the ECO rounds (78 cells, then 7 at 7 pins, 0
router violations), the clock figures below, and sign-off's cell area
(11,155 um2), wire length (482,278 um), power and slacks (runs 38 and 39),
and the layout picture (``final.png``, ``runs/layout.png``) is run 33's file
byte for byte. What differs in the databases was not found; a database of
run 33 was not at hand on this machine to compare with.

Stages
------

.. code-block:: text

   stage        elapsed     peak memory   figures (SS setup, FF hold, flow's estimate or extraction)
   4_gplace      352 s       1.0 GB       legalized HPWL 440,068.5 um (5_dplace)
   6_cts        1442 s       3.2 GB       setup +10.2 ps, hold FF +5.2 ps, 2,300 hold cells
   7_grt         187 s       2.6 GB       setup +23.7 ps, hold FF +8.3 ps, overflow 0
   8_drt        2112 s      14.8 GB       0 router violations
   8_trim       1211 s      17.6 GB       setup +22.7 ps, hold FF +1.3 ps before the ECO round
   9_eco        1938 s      17.3 GB       setup +22.6 ps, hold FF +4.7 ps after round 1; round 2: 7 HB1xp67

The clock tree
--------------

``build/flow/reports/9_eco_clocks.txt``:

.. code-block:: text

   clk     ss insertion 275.2 to 321.0 ps, mean 294.2, skew 45.8, port registers -19.0 to 15.0 ps from the mean
   clk     ff insertion 165.5 to 202.7 ps, mean 179.0, skew 37.2, port registers -12.1 to 12.2 ps from the mean
   reg_clk ss insertion 90.5 to 96.8 ps, mean 94.0, skew 6.3, port registers -3.5 to 2.8 ps from the mean
   reg_clk ff insertion 53.1 to 59.8 ps, mean 56.8, skew 6.8, port registers -3.7 to 3.0 ps from the mean

These are the figures that the integration notes give for release 1.1.3.
