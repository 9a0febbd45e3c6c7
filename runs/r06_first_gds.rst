Run 6: first routed database and GDS
====================================

Floorplan to GDS on commit 81f788a (RTL c248910), 8 threads through global route
and 10 in detailed routing. The macros now sit on the M4 track grid.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Setup SS
     - Hold SS
     - Hold FF
     - Cells
     - Utilization
   * - detailed placement
     - 11 min (placement)
     - -3.4 ps
     -
     -
     - 58,873
     - 53.6 %
   * - clock tree
     - 8.4 min
     - -13.1 ps (TNS -141 ps)
     - +17.3 ps
     - +4.1 ps
     - 71,207
     - 58.2 %
   * - global route
     - 8.9 min
     - +14.7 ps
     - +18.0 ps
     - +9.7 ps
     - 71,663
     - 58.3 %
   * - detailed route, extracted
     - 57 min
     - +8.9 ps
     - -1.0 ps
     - +1.0 ps
     - 71,663
     - 58.3 %

Detailed routing converged from 25,616 violations after the first pass to none:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 25616.
   [INFO DRT-0199]   Number of violations = 4957.
   ...
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Global routing had no overflow (M2 44 %, M3 31 %, M4 34 %, M5 10 %, M6 22 %,
M7 2 %). The clock tree of ``clk`` has 274 to 353 ps of insertion at SS after
routing (skew 80 ps), and ``reg_clk`` 89 to 96 ps. Fill took 430,296 filler cells,
and the GDS was streamed with the platform's layer map.

Two figures miss their rule on the flow's own extracted timing. The port
registers of ``clk`` lie -20.4 to +39.3 ps from the mean arrival at SS, against
30 ps; the late ones are the descriptor input registers. A patch that moves late
port registers one buffer up the tree brought them to -21.7 to +21.2 ps on the
same placement, but it changes the clock-tree stage and needs a new routing pass.
Hold at SS is -1.0 ps on one path. Both are for the ECO stage and the next run.

Hold repair at the clock tree added about 9,700 cells, most of them delay cells on
scan inputs between neighbouring flops, so the block holds 71,663 cells against
the plan's 52,000 to 57,000. Ordering the chains by clock leaf would cut that.
