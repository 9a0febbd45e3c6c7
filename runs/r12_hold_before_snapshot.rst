Run 12: hold repaired on a global-route estimate before the clock-tree snapshot
==============================================================================

Run 9's slack-loss report put all 317 endpoints that lost more than the 60 ps
clock-tree margin behind hold cells added after the clock-tree snapshot: 310 at
global route and 61 in the ECO stage. Its global-route log shows why:

.. code-block:: text

   hold  ss worst slack     -3.5 ps  TNS       -3.5 ps
   hold  ff worst slack      0.4 ps  TNS        0.0 ps
   [INFO RSZ-0046] Found 316 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 253 hold buffers.

Those 316 endpoints sat a few ps above the 10 ps hold margin on the clock-tree
stage's placement estimate, and a few ps below it on the global-route estimate.
Each hold cell then cost 60 to 180 ps of setup slack at SS, far more than the
few ps of hold that it was there for, because one delay cell is the smallest
step the repair takes. The ECO stage's 62 hold endpoints had a second cause:
it read the SDC before the SPEF, so its port budgets counted from a clock
arrival without wires (-25.9 ps of hold against -15.0 ps with the budgets read
after the SPEF).

This is the third attempt at the slack-loss target, after run 9's chain order
and run 11's 25 ps margin. It moves the hold repair that global route did ahead
of the snapshot, and stops the later stages from repairing what moved by a few ps:

- The clock-tree stage (``flow/scripts/cts.tcl``), after its repair on the
  placement estimate, routes globally with the global-route stage's layers and
  adjustments, repairs hold on that estimate with the same 10 ps margin, routes
  incrementally and repairs once more. The routes are not kept.
- Hold margins fall by stage: 10 ps at the tree, 5 ps at global route, 2 ps in
  the ECO round, which times the same extraction as sign-off.
- ``flow/scripts/eco.tcl`` reads the SPEF, then the SDC, then the SPEF again.

The trial ran the clock-tree and global-route stages of commit 6f4c44c on run
9's detailed placement (``build/cts3``, 8 threads) and was judged at global
route, before any detailed routing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9
     - Run 12
   * - clock tree: setup SS, hold SS / FF (placement estimate)
     - +17.5, +15.8 / +1.3 ps
     - +14.3, +15.7 / +8.7 ps
   * - clock tree: hold cells, cells, utilization
     - 2,438, 65,382, 56.4 %
     - 2,922, 65,866, 56.6 %
   * - clock tree: global-route estimate, hold FF before and after its repair
     - not timed
     - +4.1 ps (226 endpoints under 10 ps), +8.6 ps
   * - clock-tree stage time
     - 808 s
     - 1,224 s
   * - global route: hold before repair, SS / FF
     - -3.5 / +0.4 ps
     - +2.4 / +4.5 ps
   * - global route: hold buffers added
     - 253 (316 endpoints)
     - 3 (2 endpoints)
   * - global route: setup SS, hold SS / FF, overflow
     - +20.5, +13.6 / +9.7 ps, 0
     - +22.0, +14.5 / +5.1 ps, 0
   * - global route: ``clk`` skew SS, port registers from the mean
     - 62.3 ps, -22.9 to +11.1 ps
     - 68.6 ps, -24.3 to +11.9 ps
   * - endpoints losing more than 60 ps from the clock tree to global route (func)
     - 269, worst 180.3 ps
     - 1, 92.2 ps at ``g_stream[6].u_stream_fifo.g_slot[3].beat[98]_reg/SI``

The last row compares ``checks/endpoint_slack.tcl`` at the clock-tree and
global-route stages in ``func`` (every one of 34,949 timed endpoints), as a
forecast of the routed figure that the target is judged on.

The first hold pass on the global-route estimate stopped early (RSZ-0064,
"Unable to repair all hold checks within margin"): it kept trying and undoing
buffers at ``g_stream[4].u_stream_fifo.u_high.u_macro/waddr_in[6]``, since
setup on that estimate was already at -0.7 ps and a hold buffer may not make it
worse (``-setup_margin 0``). The second pass, after the incremental route,
brought hold at FF to +8.6 ps.

Hold cells are 487 more at the tree, and about 180 more at the end of global
route than in run 9 (2,925 against 2,748): the global-route estimate asks for a
little more delay on some hops than the placement estimate did.

Decision: taken into the flow (commit 6f4c44c) and built from a clean checkout
as run 13.

ECO order check: the first part of the changed ``eco.tcl`` (SPEF, SDC, SPEF)
on run 9's routed database gave hold -15.0 ps at SS and -12.9 ps at FF, with two
endpoints under 0, both scan inputs of sort-network flops, against 62 endpoints
under the 5 ps margin and -25.9 ps before.
