Run 25: release 1.1, the flow from a clean checkout
===================================================

``make signoff NUM_THREADS=8`` in a clean clone of commit f16e76c, beside the
specification's lock, with an empty environment (only ``PATH``, ``HOME`` (a new
empty folder), ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TMPDIR`` set)
and an empty build folder. Nothing was pulled into this clone: every stage ran
on commit f16e76c. Run 26 is the sign-off part of the same command; run 27 is
a second clean build of the same commit that started beside it. Timing in this
record is the flow's own, at SS and FF, ``func`` constraints with ``scan_en``
left free.

The command ran twice. The first ``make signoff`` started at 23:11 and built
every stage through detailed routing and the ECO round's first round; at 02:33,
in the ECO round's second round, the kernel stopped the stage for want of
memory (two ``openroad.bin`` processes of about 16 GB killed), because run 27
was in its second round at the same time (see run 27, Memory). Make deleted
the stage's output and stopped. The same command, started again in the same
clone at 03:00 with the machine otherwise idle, found every earlier stage up
to date by the content of its inputs and ran the ECO stage again from the
detailed-routing database; its first round wrote the same database as before
(``9_eco_round1.odb``, md5 027636cfc0ebb5b33c1da92c1d724537, also run 27's).

What changed against run 20
---------------------------

* Cells are mirrored by ``mirror_cells`` in a fixed order at detailed
  placement and at the tree stage (commit 4bb7b80, run 22), in place of
  ``optimize_mirroring``.
* The ECO stage runs a second round from its own extraction when hold is under
  6 ps (commit f16e76c, run 24).
* Every stage ran on one commit, from an empty build folder.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Cells
     - Hold cells
     - Time
   * - synthesis
     -
     -
     - 57,098
     -
     -
   * - placement (global and detailed)
     - +68.7
     -
     - 59,616
     -
     - 12 min
   * - clock tree
     - +10.2
     - +24.7, +5.2
     - 65,800
     - 2,300
     - 35 min
   * - global route
     - +23.7
     - +25.7, +8.3
     - 65,811
     - 2,301
     - 7 min
   * - detailed route, extracted
     - +22.7
     - +11.9, +1.3
     - 65,811
     - 2,301
     - 81 min (beside run 27)
   * - ECO round 1, extracted
     - +22.6
     - +20.9, +4.5
     - 65,877
     - 2,367
     - 37 min
   * - ECO round 2, extracted
     - +22.6
     - +20.9, +4.5
     - 65,878
     - 2,368
     - 44 min

Global route had no overflow (612,718 um of wire). Detailed routing and both
ECO rounds ended with 0 violations.

The clock tree
--------------

.. list-table::
   :header-rows: 1

   * - ``clk`` at SS
     - Run 20
     - Run 25
   * - tree stage (placement estimate): insertion, skew
     - 286.3 to 329.9 ps, 43.6 ps
     - 286.3 to 329.9 ps, 43.6 ps
   * - global route: insertion, skew
     - 292.5 to 342.7 ps, 50.2 ps
     - 292.0 to 338.5 ps, 46.5 ps
   * - detailed route, extracted: insertion, skew
     - 275.1 to 320.3 ps, 45.2 ps
     - 275.8 to 321.0 ps, 45.2 ps
   * - same at FF: insertion, skew
     - 165.3 to 201.7 ps, 36.4 ps
     - 165.5 to 202.7 ps, 37.2 ps
   * - port registers from the mean, SS
     - -18.4 to +14.8 ps
     - -18.6 to +14.5 ps

The tree misses both of its targets as in run 20: 45.2 ps of skew against
40 ps, and 321.0 ps of latest insertion against 300 ps.

The ECO round
-------------

Round 1 found 69 endpoints under its 8 ps margin and added 66 HB1xp67 cells;
its router pass (8 pins under a wire cut on a gcell line routed again) ended
in one session with 0 violations. Hold at FF after routing and extraction was
+4.5 ps, under the 6 ps target, so round 2 ran from round 1's database:

.. code-block:: text

   [INFO RSZ-0046] Found 7 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   ECO: 1 pins under a wire cut on a gcell line, their nets are routed again
   ECO: 1 new, resized or moved cells, 3 nets to route again
   round 2: cells new, resized or moved 1, nets routed again 3, router session 1, router violations 0
   hold  ff worst slack      4.5 ps

As run 24 found on run 20's database, ``repair_timing`` in the second round
reaches only what its estimate shows: it added one cell and left the seven
endpoints under the margin where they were, and hold at FF stays at +4.5 ps
(five FIFO macro write-mask pins, a scan input and a flop D pin between +4.5
and +7.8 ps). The ECO stage took 81 minutes, 44 of them for a second round
that changed one cell. On the same database the pin-level round of run 27
brings hold at FF to +8.0 ps with seven HB1xp67 cells.

Hold cells
----------

The hold census of the final database (``make -f checks/Makefile hold-census``
on this run's files, 2 threads):

.. code-block:: text

   2368 hold cells: 2298 HB4xp67_ASAP7_75t_R, 1 BUFx4_ASAP7_75t_SL, 1 BUFx2_ASAP7_75t_R, 68 HB1xp67_ASAP7_75t_R
   kind                chains   cells    pins  endpoints
   macro address           61      61      61         61
   macro enable             8       8       8          8
   macro write mask         3       3       7          3
   macro write data        52      52      52         52
   flop SI                568     568     568        568
   flop D                  37      37      37         37
   other logic           1633    1639    1745       1480
   1348 chains (1349 cells) whose path has a slack of 0 or more at FF and SS without them

2,368 cells against run 20's 2,668 and the target of 1,200: the tree stage
added 2,300 of them (run 20: 2,587) on the same 10 ps margin, with the
placement that ``mirror_cells`` gives. By cause at FF, 230 endpoints own a
chain for a macro input, 1,361 for skew between leaves and 577 for a scan
input. On the routed extraction 1,348 of the 2,362 chains are not needed,
so, as in run 20, the tree stage's repair on its own global-route estimate
over-repairs, and the target is missed.
