Run 28: INVx1 dummy loads in the tree stage, cut off after detailed routing
===========================================================================

``make signoff NUM_THREADS=8`` in a clean clone of commit e6d3b2b (the tree
stage makes the builder's BUFx8 dummy loads INVx1; the ECO stage's second round
repairs hold pin by pin), beside the specification's lock, in an empty build
folder. The environment was the session's own with ``HOME`` set to a new empty
folder: a first start with an empty environment was stopped at once, because
``PYTHON_EXE`` was missing from it. The machine was shut down while the flow
was in its ECO stage, and the build folder went with it, so this run has no
final database, no sign-off and no files left; the figures below are those
read from its logs while it ran. It decided that the swap does not go into the
release.

Why the swap
------------

In release 1.1's sign-off (run 26) the 352 BUFx8 cells that the clock-tree
builder adds as dummy loads (``clkload*``, outputs unconnected) drew 0.52 mW of
the workload's 163.45 mW, 1.49 uW each, where an INVx1 dummy load drew
0.07 uW. Swapped on run 25's tree database in a separate OpenROAD session, the
spread of the register clock arrivals stayed the same to 0.1 ps at SS and FF.

What happened
-------------

Synthesis, floorplan, power grid, global and detailed placement wrote the same
files as runs 25 and 27 (md5). The tree stage reported ``Dummy loads changed
from BUFx8 to INVx1: 352`` and built the same tree within 0.1 ps (SS 286.2 to
329.9 ps, skew 43.7 ps), but the setup and hold repair that follows in the
same stage took another course:

.. list-table:: The flow's own timing, ``func`` with ``scan_en`` free
   :header-rows: 1

   * - Stage
     - Run 25 (BUFx8 dummy loads)
     - Run 28 (INVx1 dummy loads)
   * - clock tree: setup SS
     - +10.2 ps
     - -35.6 ps (TNS -3,494 ps)
   * - clock tree: hold SS, FF; hold cells
     - +24.7, +5.2 ps; 2,300
     - +27.5, +5.1 ps; 2,658
   * - global route: setup SS
     - +23.7 ps
     - +18.1 ps (from -37.8 ps after routing, by ``repair_timing``: 234
       endpoints, 14 cells resized, 7 buffers)
   * - global route: hold SS, FF; cells
     - +25.7, +8.3 ps; 65,811
     - +24.6, +8.5 ps; 66,151 (2,662 hold cells)
   * - global route: ``clk`` at SS
     - 292.0 to 338.5 ps, skew 46.5 ps
     - 292.3 to 344.1 ps, skew 51.7 ps
   * - detailed route
     - 0 violations
     - 0 violations (55 minutes)

The tree stage was run again alone from run 28's placement at 8 threads, and
reproduced the same figures. Its worst endpoint,
``u_desc_intake.count_q[9][2]_reg/D`` from the ``port_data`` registers, was at
-24.8 ps before setup repair and +50.5 ps after it; in run 25 the setup repair
had moved its cells to SLVT, here they stayed RVT. After the stage's first
hold pass (187 HB4xp67 against run 25's 330; its second pass added 544
against 169) the same endpoint read -40.0 ps with the same threshold voltages:
hold insertion, detailed placement and the incremental global route had
loaded its path more (an AND3x1 from 1.5 to 3.7 fF).

So a change of 0.1 ps in the tree sends the stage's repair down another path:
358 more hold cells (their power was not measured: the run ended before
sign-off) and 5.6 ps less setup at global route than run 25, where release 1.1
aims at +20.6 ps after routing. The swap was taken out (commit 6c60ad0); the
dummy loads stay BUFx8. The sensitivity of the tree stage's repair to small
changes is listed as a weakness in README.md.
