Run 13: the flow from a clean checkout with hold repaired before the clock-tree snapshot
=======================================================================================

``make signoff NUM_THREADS=8`` in a clean clone, with an empty environment
(only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and
``TMPDIR`` set). The clone was made at commit 4bee455 and built through
detailed placement (``make place``) while run 12 was judged; it was then pulled
to commit 6f4c44c, whose changes begin at the clock-tree stage, so the stamps
kept placement and ``make signoff`` started at the clock tree. The ECO stage
stopped twice (see below) and the clone was pulled to d0f3e48 and then to
349ba2e, each of which changes only ``flow/scripts/eco.tcl``, so each restart
began at the ECO stage. Run 14 is the sign-off of this build, in the same
command. Timing is the flow's own, at SS and FF, ``func`` constraints with
``scan_en`` left free.

The detailed placement is the same as run 9's (``5_dplace.def`` equal line
for line), so the stages from the clock tree on compare one for one with run 9.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS (ps)
     - Hold SS, FF (ps)
     - Cells
     - Hold cells
     - Utilization
     - Time
   * - placement (detailed)
     - +64.8
     -
     - 59,129
     -
     - 53.7 %
     - 13 min
   * - clock tree
     - +14.3
     - +15.8, +8.7
     - 65,786
     - 2,842
     - 56.5 %
     - 21 min
   * - global route
     - +4.8
     - +13.9, +6.3
     - 65,809
     - 2,847
     - 56.6 %
     - 8 min
   * - detailed route, extracted
     - +25.8
     - -13.6, -12.3
     - 65,809
     - 2,847
     - 56.6 %
     - 73 min
   * - ECO round, extracted
     - +25.9
     - +6.0, +2.1
     - 65,815
     - 2,853
     - 56.6 %
     - 53 min (third attempt, both sessions)

Global route had no overflow (20.95 % of the resources used, 612 mm of wire).
Detailed routing ended with 0 violations.

Hold before the snapshot
------------------------

The clock-tree stage timed its global-route estimate, repaired hold on it and
routed incrementally once more, as in run 12:

.. code-block:: text

   Global-route estimate, before its hold repair:
   hold  ss worst slack     11.3 ps  TNS        0.0 ps
   hold  ff worst slack      4.1 ps  TNS        0.0 ps
   [INFO RSZ-0046] Found 239 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   Global-route estimate after hold pass 1:
   hold  ff worst slack     -0.6 ps  TNS       -0.6 ps
   [INFO RSZ-0046] Found 167 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   Global-route estimate after hold pass 2:
   hold  ff worst slack      8.4 ps  TNS        0.0 ps

The global route of this run differs a little from run 12's on the same
placement (239 endpoints under the margin against 226, and 2,842 hold cells at
the end of the tree against 2,922), so the two are not the same run repeated.
The repair stops early (RSZ-0064) where a hold buffer would make setup on that
estimate worse than it already is (-0.6 ps), so some endpoints stay between
8.4 and 10 ps; the global-route stage's 5 ps margin leaves them alone.

The global-route stage then found 8 endpoints under its 5 ps margin and added 4
hold buffers (run 9: 316 endpoints, 253 buffers). One of them sits on the D
path of ``re_data[1]_reg``, an output port register, whose hold was 2.1 ps:
setup there fell from +20.2 ps after the stage's setup repair to +4.8 ps at the
end of the stage. Detailed routing and extraction brought the worst setup back
to +25.8 ps.

The ECO round
-------------

The ECO round now reads the SPEF before the SDC, so its port budgets count from
the routed clock arrival, and keeps a 2 ps hold margin:

.. code-block:: text

   Before the ECO:
   setup ss worst slack     25.8 ps  TNS        0.0 ps
   hold  ss worst slack    -13.6 ps  TNS      -13.6 ps
   setup ff worst slack    196.8 ps  TNS        0.0 ps
   hold  ff worst slack    -12.3 ps  TNS      -15.5 ps
   slew, capacitance and fanout violations 0
   [INFO RSZ-0046] Found 6 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6 hold buffers.

Run 9's ECO round had found 62 endpoints and inserted 61 buffers.

The stage failed twice before it completed, each time in detailed routing:

1. Commit 6f4c44c: 3 minutes into routing, with

   .. code-block:: text

      [ERROR DRT-1231] Pin u_sort_network.g_stage\[1\].g_level\[1\].records_q\[45\]_reg/SE does not have access point

   on the scan-enable net ``scan_enable_0_116_out``, which the ECO had not
   touched.
2. Commit d0f3e48 also routed again the signal nets of every cell next to a new
   one (91 nets more), and on DRT-1231 destroyed the named pin's net and called
   the router again in the same session. The same pin stopped the first call,
   which showed that the neighbours were not the cause. The second call routed
   past it but kept 77 violations left by the broken first pass through 64
   iterations (shorts and spacing on M2 and M3 all over the block), and the
   stage failed on them.
3. Commit 349ba2e drops the neighbour rule and the second call. On DRT-1231
   the stage starts a new OpenROAD session with the named pins in
   ``ECO_ACCESS_PINS``, whose nets lose their wires before routing. Session 1
   stopped at the same pin; session 2 repaired the same 6 endpoints, routed 13 nets again
   (``scan_enable_0_116_out`` among them) and reached 0 violations after four iterations (39, 3, 1, 0).

After the ECO round
-------------------

The flow's own figures after the ECO round equal sign-off's (run 14): setup
+25.9 ps at SS, hold +6.0 ps at SS in the flow's corner set and +2.1 ps at FF.

.. code-block:: text

   clk     ss insertion 296.8 to 359.9 ps, mean 321.6, skew 63.2, port registers -24.8 to 16.3 ps from the mean
   clk     ff insertion 174.8 to 229.7 ps, mean 192.7, skew 55.0, port registers -13.3 to 18.7 ps from the mean
   cells new, resized or moved 6, nets routed again 13, router session 2, router violations 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 13
   * - hold cells: clock tree, global route, ECO round, final
     - 2,438, +310, +61, 2,810
     - 2,842, +5, +6, 2,853
   * - endpoints losing more than 60 ps, func (own check, run 14)
     - 317, worst 147.1 ps
     - 12, worst 125.4 ps
   * - cells, utilization, final
     - 65,769, 56.5 %
     - 65,815, 56.6 %
   * - setup SS, hold FF, sign-off
     - +24.1, +5.1 ps
     - +25.9, +2.1 ps

Of the 12 endpoints over the margin, 10 sit behind the 4 hold cells of global
route and the 6 of the ECO round; the other 2 are FIFO macro write-data inputs
at 60.1 and 62.8 ps, lost in wire, on the macro's typical-only view.

