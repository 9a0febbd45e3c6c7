# Pitchstone-REM scan shift mode: both clocks at 10 ns. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The tester holds test_mode high from before the first shift edge to after the
# last: it opens the clock gates and bypasses the reset synchronizers. The SDC
# leaves it free rather than holding it at 1, because OpenSTA passes no clock
# edge through a clock gate whose test enable is constant, and the registers
# behind the 64 gates would then have no clock in this mode. With test_mode
# free, each gate passes its clock, the gates' enable checks and the paths from
# the reset synchronizers through the bypass are timed, and both clocks reach
# every register.
# scan shift on: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates: 5% on cells and nets, 10% on the macros, which have a typical view only
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_128x64]

# Every port gets 4 ns of its 10 ns clock each way. Chain 16 and the register
# port belong to reg_clk, the rest to clk.
set core_outside [at_mean_arrival clk]
set reg_outside [at_mean_arrival reg_clk]
set reg_side_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] scan_in[16]}]
set reg_side_out [get_ports {reg_ack reg_rdata[*] scan_out[16]}]
set core_in [get_ports {desc_valid desc_data[*] strm_valid strm_tag[*] strm_data[*] re_ready scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {desc_ready strm_credit[*] re_valid re_data[*] re_layer[*] re_symbol[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 4000 $core_in
set_input_delay {*}$core_outside -min 0 $core_in
set_output_delay {*}$core_outside -max 4000 $core_out
set_output_delay {*}$core_outside -min 0 $core_out
set_input_delay {*}$reg_outside -max 4000 $reg_side_in
set_input_delay {*}$reg_outside -min 0 $reg_side_in
set_output_delay {*}$reg_outside -max 4000 $reg_side_out
set_output_delay {*}$reg_outside -min 0 $reg_side_out

# The test program holds both resets inactive while it shifts. In test mode
# they would reach every flop's D pin through the synchronizer bypass, which a
# shifting flop does not use.
set_case_analysis 1 [get_ports {rst_n reg_rst_n}]

# test_mode is set at least one shift period before the first shift edge and
# held while the clocks run; bound its fanout to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports test_mode]
# No hold check from test_mode, which is static while the clocks run
set_false_path -hold -from [get_ports test_mode]

# The two clocks are unrelated in shift too; chains never cross between them,
# but the register handshake's synchronizers do. Bound those to one core period.
set_max_delay 904 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check from reg_clk into the clk synchronizers, the clocks are unrelated
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check from clk into the reg_clk synchronizers, the clocks are unrelated
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
