# Setup slack of every timing endpoint, at the clock-tree stage with the
# flow's own estimates (CHECK_STAGE=cts) or on the routed database with
# extracted parasitics (CHECK_STAGE=routed)
set stage $::env(CHECK_STAGE)
set odb_path $::env(CHECK_ODB)
set spef_path [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/checks/correlation/extracted.spef"}]
set out_path $::env(CHECK_SLACKS)

set inputs [list $odb_path $::env(TECH_TCL) $::env(SDC_FILE) $::env(FLOW_SCRIPTS)/backend.tcl]
if {$stage eq "routed"} { lappend inputs $spef_path }
foreach path $inputs {
    if {![file exists $path]} {
        puts "endpoint_slack: $path does not exist"
        exit 1
    }
}

# The flow's corners, estimates and constraints
source $::env(FLOW_SCRIPTS)/backend.tcl
read_db $odb_path

# Same order as the flow's stages: parasitics, then the SDC, whose port
# budgets count from the clock arrival that the parasitics give.
if {$stage eq "cts"} {
    set_estimates
    estimate_parasitics -placement
    read_constraints
} elseif {$stage eq "routed"} {
    read_constraints
    foreach corner $corners {
        read_spef -corner $corner $spef_path
    }
} else {
    puts "endpoint_slack: CHECK_STAGE must be cts or routed"
    exit 1
}
report_parasitic_annotation

set out [open $out_path w]
puts $out "# endpoint setup_slack_ps ($stage, [join $corners " "])"
set timed 0
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    puts $out [format "%s %.2f" [get_full_name $pin] $slack]
    incr timed
}
close $out
puts "endpoint_slack: $timed timed endpoints of [llength [sta::endpoints]]"
if {!$timed} {
    puts "endpoint_slack: no timed endpoint"
    exit 1
}
