Runs 37 and 38: sign-off of the new shift SDC on run 36's build
===============================================================

Both ran ``make signoff NUM_THREADS=8`` in run 36's clone and build folder,
with the environment of run 36, after checking the clone out at the commit
named. Make found every flow stage up to date by content, copied the
``shift`` SDC into the views again, and ran the own checks beside
``signoff run signoff/rem.toml --record -j 12``. Run 39 is the sign-off of
the release commit and is recorded on its own.

Run 37: commit 641f1d7
----------------------

From 05:57 to 06:21. The ``shift`` SDC leaves ``test_mode`` free and bounds its
paths with ``set_max_delay 904 -ignore_clock_latency``, the bound of the
resets:

.. code-block:: text

   FAIL  slack        35 of 36 items passed, 343 s
           fail setup/shift/SS: -0.051195 ns (at least 0), test_mode to u_rem_regs.scratch[26]_reg/D; 54 of 34897 endpoints miss, by 1.203 ns in all
   SIGNOFF FAIL rem (not signed off): 26 passed; failed: slack; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

With ``test_mode`` free, its fanout through the reset bypass reaches the
D pins of the registers with a synchronous reset, and at SS the buffered
fanout takes up to 955 ps. The bound of one core period was copied from the
resets and has no reason in shift, where ``test_mode`` is set before the
first shift edge and held. d5a659c bounds it to one shift period (10 ns);
``signoff run --only slack`` on the same build then passed (36 of 36 items,
setup +23.1 ps func SS, hold +8.0 ps). Every other check passed or stayed as
in run 34; the own checks ended as in run 38 below.

Run 38: commit d5a659c
----------------------

From 06:26 to 06:44.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 335 s
   PASS  clocks       16 of 16 items passed, 856 s
   PASS  constrained  19 of 19 items passed, 857 s
   PASS  sdc          21 of 21 items passed, 857 s
   OPEN  rtl          3 of 6 items passed, 1049 s
   SIGNOFF OPEN rem (not signed off): 27 passed; open: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.023069 hold_slack_ns=0.008012 timed_endpoints=70128 exceptions=16 excepted_endpoints=2680 max_delays_ns=0.904

The own checks passed but for the two that miss their targets, and the
slack-loss check also counted 64 differences between the modes:

.. code-block:: text

   mode_sdc: pass (func)
   mode_sdc: pass (shift)
   wire delay correlation, placement and clock-tree estimate: FAIL (22.0% of 6389 nets within 10%, target 90%)
     mode shift: FAIL (3 endpoints lose more than 60 ps, 64 endpoints differ from func)
       g_stream[0].u_stream_fifo.g_slot[0].u_slot_gate.u_icg/SE   func not an endpoint, shift compared from test_mode

The 64 are the clock-gate test-enable pins: constant in func, where the SDC
holds ``test_mode`` at 0, and timed from ``test_mode`` in shift. a5ff83e has
the shift session write the driver cone of each such pin, and the check prove
it held in func from that cone.

The bad input
-------------

The shift SDC of release 1.1.2 (ca47dc8), on run 36's final database, in
``checks/mode_sdc.tcl`` (the version of d5a659c):

.. code-block:: text

   Registers and endpoints in shift, SDC old_shift.sdc, database final.odb, SS
     edge-triggered registers               16149
     of them with a clock edge at the pin    3906
     unclocked register or latch pins           0
     endpoints check_setup calls unconstrained 17957
       of them bounded by a set_max_delay       0
       unconstrained                        17957
     lines of check_setup not understood        0
     no clock edge: g_stream[0].u_stream_fifo.g_slot[0].beat[0]_reg/CLK
     ...
   mode_sdc: FAIL (shift)

OpenSTA's own ``check_setup -no_clock`` finds no unclocked register there: it
names the clock of a pin behind a gate whose test enable is held, though no
edge arrives. The check therefore counts the clock pins whose arrival is
finite. The version of 641f1d7 stopped on this input, because the
unconstrained endpoints include ``scan_out`` ports, which have no vertex of
their own; d5a659c takes the port's pin.
