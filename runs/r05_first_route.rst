Run 5: first clock tree, global route and detailed route
========================================================

Run 4's placement taken through the clock tree, global routing and detailed
routing, 8 threads, both corners loaded from the clock tree on (SS for setup, FF
for hold).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup SS
     - Hold FF
     - Cells
     - Utilization
   * - clock tree
     - +14.9 ps
     - +4.8 ps
     - 71,107
     - 58.2 %
   * - global route
     - +20.1 ps
     - +9.9 ps
     - 71,521
     - 58.3 %

The clock tree of ``clk`` reached 15,918 registers with 263 to 353 ps of
insertion at SS (skew 90 ps), the 20 macro clock pins at 314 to 348 ps, and the
375 port registers within -24.8 and +22.5 ps of the mean arrival, inside the
30 ps rule. About 11,000 hold buffers came in at the clock tree, mostly on the
short scan paths between neighbouring flops. Global routing ended with no
overflow.

Detailed routing stopped after 13 minutes:

.. code-block:: text

   [ERROR DRT-0255] Maze Route cannot find path of net
     u_desc_buffer.g_macro\[0\].read_data\[31\] in worker of routeBox
     ( 15960 95760 ) ( 19950 99750 ).
   Failed to find a path between pin
     u_desc_buffer.g_macro\[0\].u_sram.u_macro/rd_out[16] and source aps

Every failing net ended on a descriptor macro pin. The macros' signal pins lie on
M4 every 48 nm, and the row-snapped macro positions put them halfway between M4
tracks, so the router found no access point for some of them. The floorplan now
moves each macro onto the M4 track grid (run 6). A preview of the logic checks on
this run's globally routed database also showed that the clock-tree stage named
a delay buffer and its net alike, which a Verilog reader rejects; the final stage
now renames the net.
