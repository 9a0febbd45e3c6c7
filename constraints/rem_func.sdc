# Pitchstone-REM functional mode. Times in ps, loads in fF.
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk -period 904 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test mode off: clock gates and reset synchronizers in normal operation
set_case_analysis 0 [get_ports test_mode]

# Scan shift is off in functional mode. The flow leaves scan_en free
# (REM_FREE_SCAN=1) so that placement and hold repair also see the shift paths.
if {![info exists ::env(REM_FREE_SCAN)] || $::env(REM_FREE_SCAN) != 1} {
    # scan shift off: flops take functional data
    set_case_analysis 0 [get_ports scan_en]
}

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

# descriptor port, north
set core_outside [at_mean_arrival clk]
set desc_in [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_outside -max 410 $desc_in
set_input_delay {*}$core_outside -min 0 $desc_in
set_output_delay {*}$core_outside -max 410 [get_ports desc_ready]
set_output_delay {*}$core_outside -min 0 [get_ports desc_ready]

# stream port, west
set strm_in [get_ports {strm_valid strm_tag[*] strm_data[*]}]
set_input_delay {*}$core_outside -max 360 $strm_in
set_input_delay {*}$core_outside -min 0 $strm_in
set_output_delay {*}$core_outside -max 360 [get_ports {strm_credit[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {strm_credit[*]}]

# RE port, east
set re_out [get_ports {re_valid re_data[*] re_layer[*] re_symbol[*]}]
set_input_delay {*}$core_outside -max 450 [get_ports re_ready]
set_input_delay {*}$core_outside -min 0 [get_ports re_ready]
set_output_delay {*}$core_outside -max 450 $re_out
set_output_delay {*}$core_outside -min 0 $re_out

# register port, north
set reg_outside [at_mean_arrival reg_clk]
set reg_in [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_outside -max 5000 $reg_in
set_input_delay {*}$reg_outside -min 0 $reg_in
set_output_delay {*}$reg_outside -max 5000 $reg_out
set_output_delay {*}$reg_outside -min 0 $reg_out

# test ports, south: chains 0 to 15 on clk, chain 16 on reg_clk
set scan_core_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set scan_core_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core_outside -max 450 $scan_core_in
set_input_delay {*}$core_outside -min 0 $scan_core_in
set_output_delay {*}$core_outside -max 450 $scan_core_out
set_output_delay {*}$core_outside -min 0 $scan_core_out
set_input_delay {*}$reg_outside -max 450 [get_ports {scan_in[16]}]
set_input_delay {*}$reg_outside -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$reg_outside -max 450 [get_ports {scan_out[16]}]
set_output_delay {*}$reg_outside -min 0 [get_ports {scan_out[16]}]
# In the flow scan_en is free; it changes only between test phases, so it
# gets the whole period and placement only buffers its fanout.
if {[info exists ::env(REM_FREE_SCAN)] && $::env(REM_FREE_SCAN) == 1} {
    set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
    set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# Resets are asynchronous to both clocks and enter only through two-flop
# synchronizers; bound them to one core period and drop their hold check.
set reset_ports [get_ports {rst_n reg_rst_n}]
set_max_delay 904 -ignore_clock_latency -from $reset_ports
# No hold check on the asynchronous reset pins
set_false_path -hold -from $reset_ports

# The register handshake crosses through synchronizers with address and data
# held stable; bound every crossing to one core period both ways.
set_max_delay 904 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold check from reg_clk into the clk synchronizers, the clocks are unrelated
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold check from clk into the reg_clk synchronizers, the clocks are unrelated
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
