Run 1: first synthesis at full size
===================================

Flow ``synth`` stage on commit 0115038 with ``DESC_PER_LAYER`` at the planned 32,
units kept apart for the count.

.. code-block:: text

   u_sort_network    sort_network    43253    5322.6
   g_stream[*]       stream_fifo      2204     904.8   (each of 8)
   u_resolver        resolver         4402     509.9
   u_re_output       re_output        3061     561.9
   total             rem_top         82670   18407.7

The block came out at 82,670 cells against the plan's 47,000. Two causes stood
out. The sort network was more than twice its estimate: its 8,640 record flops
are as planned, but ABC mapped every 2:1 multiplexer bit into three cells and
every flop of the scan family has only an inverted output. The stream FIFOs and
the output queue kept a hold multiplexer on registers that already sit behind a
clock gate.

Fixes that followed: ``DESC_PER_LAYER`` set to 24, the lowest allowed value and
so the nearest to 50,000 placed cells; the redundant hold multiplexers removed
from ``stream_fifo`` and ``re_output`` (the gate alone holds them, unit counts
2,844 to 1,618 and 4,723 to 2,610 in a stand-alone synthesis); the multiplexer
mapping is run 3.
