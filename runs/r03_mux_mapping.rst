Run 3: multiplexer mapping and one tie cell
===========================================

Synthesis now maps every 2:1 multiplexer to an AOI22 with an inverted select
before ABC, after folding constant multiplexer inputs into plain gates, and uses
a single tie cell for each constant value.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - synthesis, flat
     - 64,004 cells
     - 57,744 cells
   * - tie cells
     - 3,058
     - 2
   * - sort network, units kept
     - 31,060
     - 24,649
   * - placed cells
     - 64,992
     - 60,039
   * - utilization at detailed placement
     - 53.4 %
     - 53.6 %

Placement of this run read an SDC that left ``test_mode`` free in the flow, and
its worst path ran from ``rst_n`` through the reset synchronizer's test bypass to
the core flops:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: g_stream[1].u_stream_fifo.credit_owed[7]_reg
     904.0   max_delay
    -218.6   slack (VIOLATED)
   worst slack -462.4 ps, TNS -2,447.9 ps

That path exists only in test mode. The func SDC now holds ``test_mode`` at 0 in
every case and frees only ``scan_en`` for the flow (run 4).
