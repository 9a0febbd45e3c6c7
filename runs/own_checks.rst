Own checks seen to fail
=======================

Each of the project's own checks was run once on a deliberately bad input and
failed with exit status 1. The bad inputs were made in scratch folders outside
the repository and are not kept.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What it printed
   * - ``checks/floorplan_check.tcl``
     - a copy of run 3's detailed placement with one descriptor SRAM at R180 and
       unfixed, chain 3's 100th scan input moved to ``scan_en``, ``scan_out[16]``
       moved to a synchronizer's first stage, an M3 wire in the keep-out, an M8
       signal wire and ``re_valid`` moved to the west edge
     - 7 failed, among them ``macro: u_desc_buffer.g_macro[0].u_sram.u_macro
       R180 PLACED``, ``chain 16 ends on synchronizer stage``, signal wires
       M1-M5 in the keep-out 1, signal wires above M7 1
   * - ``checks/floorplan_check.tcl``
     - a database that does not exist; a synchronizer list with an unparsed line
     - ``cannot read``; ``unparsed line``
   * - ``checks/scan_shift``
     - a chain report giving chain 5 one flop too many
     - ``chain 5 shifts with a delay of 995, inverted``, ``FAIL: simulation
       exit 1``
   * - ``checks/reset_x``
     - a copy of the RTL with the reset of ``reg_ack`` removed
     - ``reg_ack x at the end of the reset``, ``201 unknown samples``
   * - ``checks/reset_x``
     - a copy of the RTL whose ``re_valid`` keeps its value in reset
     - ``reset seen inside, cycle 3: ... re_valid x``
   * - ``checks/correlation.mk rc-fit``
     - an unrouted database
     - ``has no routed signal nets``
   * - ``checks/correlation.mk wire-delay``
     - a small routed test design, estimated with global-route parasitics
       (the check as it stood in run 6)
     - 31 % of nets within 10 %, FAIL
   * - ``checks/wire_delay.py``
     - run 6's delays with the signal capacitance of the table halved
     - 24.6 % of nets within 10 %, FAIL
   * - ``checks/wire_delay.py``
     - run 6's delays with the placement estimate given as the global-route
       estimate
     - ``stage delay correlation, global-route estimate: FAIL (86.5% of 7048
       nets within 10%, target 90%...)``
   * - ``make -f checks/Makefile view-check``
     - views of run 6 with ``desc_data[3]`` moved 0.192 um in the LEF; an SS
       model with the ``cell_rise`` of ``re_data[7]`` scaled by 1.05; the FF
       model removed; an SS model written with the SDC's driving cells
     - ``pins desc_data[63:0]`` FAIL; clock-to-output FAIL, 21.97 ps; ``file
       rem_top_ff.lib`` FAIL; 25 FAIL items
   * - ``checks/correlation.mk slack-loss``
     - the clock-tree slacks against a routed file with 70 ps lost on every
       thousandth endpoint
     - 50 endpoints over 60 ps, FAIL
   * - ``checks/correlation.mk slack-loss``, shift against func
     - run 16's slack files, re-timed with the driver cones, changed one at a
       time: a clock gate's ENA pin left untimed in shift; a test-enable pin
       driven from ``scan_en``; a NAND2 in a test-enable pin's driver cone; the
       func file without its case on ``test_mode``; a test-enable pin also
       timed in func; one compared endpoint removed from shift
     - ``not a clock-gate test pin``; ``driven by scan_en``; ``not a buffer or
       inverter``; ``func sets no case on test_mode``; ``an endpoint in func``;
       ``other differences: 1``
   * - ``checks/correlation.mk slack-loss``, reset pins held in shift
     - the same files with the case on ``rst_n`` taken out of the shift file; a
       buffer in a reset pin's cone renamed NAND2; a reset pin driven from
       ``scan_en``; one driven from ``desc_valid``; the value at a pin set to X
     - ``shift sets no case on rst_n``; ``not a buffer or inverter``; ``driven
       by scan_en, not a reset port``; ``driven by desc_valid, not a reset
       port``; ``OpenSTA puts X on the pin``
   * - ``checks/correlation.mk slvt-share``
     - a copy of a placed database with 42 % of its cells swapped to SLVT
     - FAIL
   * - ``checks/rtl_equiv``
     - copies of run 8's synthesized netlist with an AND2 in the resolver
       changed to OR2; an inverter added at the D of
       ``u_resolver.available[0]_reg``; the clock of
       ``u_re_output.entry[0][0]_reg`` moved from its gated clock to ``clk``;
       two address pins of a descriptor macro swapped
     - FAIL with 761 register points; that register's next state; that
       register's clock point; those two macro inputs
   * - ``make -f checks/Makefile hold-census``
     - run 15's detailed placement, which has no hold cells; a database that
       does not exist; run 15's final database with the extraction of detailed
       routing, which lacks the ECO round's nets
     - ``FAIL: no hold cells``; ``cannot read``; ``has no parasitics``
   * - ``checks/eco_cells.tcl`` (``make -f checks/Makefile eco-cells``)
     - release 1.1's global-route database (run 25's ``7_grt.odb``) against its
       detailed placement (``5_dplace.odb``), so that the tree stage's hold
       cells stand as the new cells
     - ``eco_cells: FAIL``, 6 pins with two new hold cells in series (the
       limit is one)
