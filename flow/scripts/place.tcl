# Global placement, scan stitching and repair
source $::env(FLOW_SCRIPTS)/common.tcl
read_design_db $::env(OUT_DIR)/3_pdn.odb
set reports $::env(REPORTS)

set_dont_use $dont_use
set_dont_use $slvt_cells

global_placement -timing_driven -density $::env(PLACE_DENSITY)

source $::env(FLOW_SCRIPTS)/scan_stitch.tcl

# electrical repair on RVT and LVT
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Setup repair may use SLVT from here on. The 80 ps margin covers what the clock
# tree and routing take later.
unset_dont_use $slvt_cells
set_dont_use $dont_use
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(PLACE_SETUP_MARGIN_PS) -repair_tns 100

estimate_parasitics -placement
report_worst_slack -max > $reports/4_gplace_timing.txt
report_tns >> $reports/4_gplace_timing.txt
report_design_area >> $reports/4_gplace_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $reports/4_gplace_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/4_gplace_timing.txt
puts [exec cat $reports/4_gplace_timing.txt]

write_stage 4_gplace
