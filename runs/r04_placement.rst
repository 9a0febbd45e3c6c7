Run 4: placement with the fixed constraints
===========================================

Flow through detailed placement on commit c248910, 8 threads. The func SDC holds
``test_mode`` at 0 in the flow too, constant-input multiplexers are left to ABC,
ties are one per pin, and the FIFO write masks follow the write enable.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
     - Run 4
   * - synthesis, flat
     - 64,004
     - 57,744
     - 57,054
   * - tie cells
     - 3,058
     - 2
     - 17
   * - die, um
     - 261.90 x 130.95
     - 260.82 x 130.41
     - 260.28 x 130.14
   * - utilization, floorplan / detailed placement
     - 52.8 / 53.4 %
     - 52.8 / 53.6 %
     - 52.8 / 53.5 %
   * - placed cells
     - 64,992
     - 60,112
     - 58,815
   * - SLVT share
     - 1.2 %
     - 3.5 %
     - 1.8 %
   * - WNS at SS, detailed placement
     - -25.0 ps
     - -450.6 ps
     - +59.4 ps
   * - TNS at SS
     - -2,706 ps
     - -2,617 ps
     - 0

Run 3's -450.6 ps was not a real path. A single tie cell drove 887 AOI22 data
inputs, and OpenSTA carried its 28 ns slew through the gates behind it:

.. code-block:: text

   B2 v -> Y ^   input_net_transition = 28570.92   Slew = 7972.55

With constant-input multiplexers left to ABC, the tie fanout disappeared, and the
write masks took the FIFO macros' 1,024 tie cells with them. The worst path at
run 4's detailed placement meets the 904 ps clock with 59 ps to spare, inside the
80 ps placement margin, so repair after the clock tree has work left but no RTL
change is called for. The desc_fetch queue paths of run 2 now meet.
