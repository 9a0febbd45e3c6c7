Run 2: first placement
======================

Flow through detailed placement on the RTL of 17:28 (``DESC_PER_LAYER`` 24),
8 threads, func SDC with the scan enable left free.

.. code-block:: text

   synthesis, flat          64,004 cells, 16,236 um2, 16,043 flops
   die                      261.90 x 130.95 um
   utilization              52.8 % at floorplan, 53.4 % at detailed placement
   placed cells             64,992 (793 SLVT, 1.2 %)
   detailed placement, SS   WNS -25.0 ps, TNS -2,706 ps
   global route probe       0 overflow; M2 35 %, M3 29 %, M4 30 %, M6 21 %

All twenty worst paths start at the fetch queue's head (``queue_start``) and end
on ``u_desc_fetch.entry[*]``: the resolver's pop decision reaches a shift queue of
eight 51-bit entries, 14 logic levels with two buffered nets of 75 and 41 loads.
The miss is inside the 45 ps allowed at this stage, so it was left to the
post-placement repair, and the queue is the first RTL change if it survives the
clock tree.

The run also showed that ``remove_from_collection`` in the SDCs does not exist in
OpenROAD (the flow ran on a patched copy), and that the free scan enable with a
450 ps input delay made placement build an SLVT buffer tree for its 16,000 loads.
Both were fixed in the constraints before run 3.
