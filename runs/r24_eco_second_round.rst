Run 24: a second ECO round on run 20's database
===============================================

Run 20 ended the ECO round with hold at +3.8 ps at FF, short of the +5 ps
that release 1.1 asks for at sign-off, although the round's own repair had
reported every endpoint at +8.0 ps or more. This run finds why and tries a
second round. It ran the ECO stage by hand on copies of run 20's databases in
a folder of its own, at 6 threads, beside the release builds (runs 25 to 27).

Why the ECO round's +8 ps became +3.8 ps
----------------------------------------

One endpoint is under +7.9 ps after run 20's ECO round:
``u_desc_buffer.g_macro[1].u_sram.u_macro/addr_in[2]``. A script that loads a
database with its own extraction (both corners, ``func`` constraints with
``scan_en`` free) and reports that pin gives:

.. list-table::
   :header-rows: 1

   * - Database
     - Hold at FF
     - Driver's load (``address_q[2]_reg/QN``)
     - ``QN`` delay at FF
   * - 8_drt (before the ECO round)
     - +12.74 ps
     - 3.72 fF
     - 35.3 ps
   * - 9_eco (after it)
     - +3.81 ps
     - 1.49 fF
     - 29.4 ps

The path itself did not change: the same flop, the same HB1xp67 and slew
buffer from global route. The flop's other load, a BUFx6f_ASAP7_75t_L 23 um
to the south, got a hold cell of its own in the ECO round (hold15318, placed
11 um from the flop), and the wire to that buffer left the flop's output net,
which lost 2.2 fF and became 5.9 ps faster, and the macro pin behind it 8.9 ps
shorter of hold. The ECO round timed that net, once split, on estimated
parasitics and not as routed.

A second round with ``repair_timing``
-------------------------------------

Commit f16e76c lets the ECO stage run once more from its own extraction when
hold is under ``ECO_HOLD_TARGET_PS`` (6 ps). Tried here from run 20's final
ECO database, with the target raised to 50 ps so that both rounds run:

.. code-block:: text

   round 1 (from run 20's 9_eco, hold at FF +3.8 ps)
   [INFO RSZ-0046] Found 2 endpoints with hold violations.
           0 |  0 |  0 | ... |   3.812 | u_desc_buffer.g_macro[1].u_sram.u_macro/addr_in[2]
       final |  0 |  1 | ... |   8.015 | u_sort_network.g_stage[2].g_level[1].records_q[35]_reg/D
   after routing and extraction: hold at FF +3.8 ps
   round 2
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
           0 |  0 |  0 | ... |   3.812 | u_desc_buffer.g_macro[1].u_sram.u_macro/addr_in[2]
       final |  0 |  0 | ... |   8.015 | u_sort_network.g_stage[2].g_level[1].records_q[35]_reg/D
   round 2: cells new, resized or moved 0, nets routed again 0, router session 1, router violations 0

``repair_timing -hold`` raised the worst endpoint from +3.8 to +8.0 ps in its
own view without inserting a cell: the nets it tries and undoes are timed on
estimated parasitics afterwards, and on those the macro pin sits above the
margin. Its repair therefore cannot reach an endpoint whose estimate is better
than its extraction, and a second round with it only costs a router pass over
the whole block (31 minutes here, with nothing to route). The round-2
mechanism of f16e76c worked (round 1's database kept as ``9_eco_round1``,
round 2's written as ``9_eco``); the stage then ended with an error of the
first session, because its script had been edited on disk while the second
session ran: OpenROAD reads a script as it goes, so a script must not change
under a running stage.

Hold repaired pin by pin
------------------------

Commit 7ed7953, which is not in release 1.1 (its change is kept as
``runs/r27_eco_pins.patch``, to apply on f16e76c), gives round 2 a repair of its own,
``repair_hold_at_pins`` in ``flow/scripts/backend.tcl``: every endpoint under
the margin at either corner, read from the loaded extraction, gets HB1xp67
cells of its own at the pin, one for each 12 ps missing, as many as its setup
slack at SS pays at 50 ps each. Run on run 20's final database with its
extraction (report only, then with the cells):

.. code-block:: text

   hold at pin: u_desc_buffer.g_macro[1].u_sram.u_macro/addr_in[2] hold 3.8 ps setup 639.0 ps, 1 of 1 cells
   hold at pin: u_sort_network.g_stage[2].g_level[0].records_q[352]_reg/SI hold 7.9 ps setup 726.8 ps, 1 of 1 cells
   hold at pins: 2 endpoints under 8 ps, 2 HB1xp67 cells

With the cell in, the macro pin reads +26.8 ps at FF on the placement
estimate. The routed result is run 27's, which runs this round on the release
database.
