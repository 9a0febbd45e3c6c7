# Congestion probe: global route of the placed design, kept apart from the flow
source $::env(FLOW_SCRIPTS)/common.tcl
read_design_db $::env(OUT_DIR)/5_dplace.odb
set probe $::env(OUT_DIR)/probe

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -allow_congestion -congestion_report_file $probe/congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max > $probe/timing.txt
report_tns >> $probe/timing.txt
write_db $probe/groute.odb
