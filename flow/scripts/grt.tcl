# Global route, and repair on its parasitics
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
read_db $::env(OUT_DIR)/6_cts.odb
set block [ord::get_db_block]
set reports $::env(REPORTS)

set_estimates
estimate_parasitics -placement
read_constraints
set_dont_use $dont_use

# Signals stay on M2 to M7, since M1 carries the rails and pins only, and
# M8 and M9 the supply. Clocks start on M4.
set_routing_layers -signal $signal_layers -clock $clock_layers

# Layer adjustments. The congestion probe at 0.25 on every layer used M2 to
# M4 at about 30 % and M5 and M7 hardly at all. M2 and M3 keep more room for
# the detailed router's pin access, and the upper layers take the long nets.
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# No overflow is allowed: without -allow_congestion the router stops with an
# error, and so does this stage.
global_route -congestion_report_file $reports/7_grt_congestion.rpt -congestion_iterations 100 -verbose
estimate_parasitics -global_routing

puts "After global route:"
puts [join [slack_lines] \n]

# Electrical repair on the routed estimates, then setup with 20 ps kept for
# detailed routing, then hold at both corners.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $::env(GRT_SETUP_MARGIN_PS) -repair_tns 100 -verbose
repair_hold_after_snapshot $::env(GRT_HOLD_MARGIN_PS)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/7_grt_congestion_repair_timing.rpt
check_placement -verbose
estimate_parasitics -global_routing

# Antenna repair needs the technology's rules, and ASAP7's LEF gives none.
set antenna_rules 0
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer hasDefaultAntennaRule]} { incr antenna_rules }
}
if {$antenna_rules} {
    repair_antennas -iterations 5
    check_placement -verbose
    set antenna_line "antenna rules on $antenna_rules layers, repaired"
} else {
    set antenna_line "antenna rules   none in the technology LEF, no repair"
}
puts $antenna_line

# The router stops on overflow, so a stage that gets here has none.
global_connect
set clock_lines [clock_report $reports/7_grt_clocks.txt]
write_timing $reports/7_grt_timing.txt
write_summary 7_grt grt.tcl [concat $clock_lines [list "overflow     0" $antenna_line]]

write_guides $::env(OUT_DIR)/7_grt.guide
write_stage 7_grt
