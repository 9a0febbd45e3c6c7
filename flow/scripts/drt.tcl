# Detailed route, and timing on the extracted routes
source $::env(FLOW_SCRIPTS)/backend.tcl
read_db $::env(OUT_DIR)/7_grt.odb
set block [ord::get_db_block]
set reports $::env(REPORTS)

set drc_report $reports/8_drt_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report -output_maze $::env(OUT_DIR)/8_drt_maze.log \
    -drc_report_iter_step 10 -verbose 1

# The router's last iteration must leave no violation.
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
puts "Router violations: $violations"
if {$violations} {
    write_stage 8_drt_failed
    error "detailed routing left $violations violations, see $drc_report"
}
write_stage 8_drt

# Timing on the extracted routes. Extraction drops the router's patches, so
# it runs only after the checkpoint is written.
source $::env(FLOW_SCRIPTS)/clock_report.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
read_extracted $::env(OUT_DIR)/8_drt.spef
write_timing $reports/8_drt_timing.txt
set clock_lines [clock_report $reports/8_drt_clocks.txt]
write_summary 8_drt drt.tcl [concat $clock_lines [list "router violations $violations"]]
