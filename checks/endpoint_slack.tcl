# Setup slack of every endpoint in one mode, at one stage of the flow with
# that stage's own parasitics, or on the routed database with the clock-tree
# stage's placement estimate (estimate)
set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set odb_path $::env(CHECK_ODB)
set out_path $::env(CHECK_SLACKS)
set spef_path [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/checks/correlation/extracted.spef"}]
set sdc_path constraints/rem_$mode.sdc

if {$stage ni {place cts grt routed estimate}} {
    puts "endpoint_slack: CHECK_STAGE must be place, cts, grt, routed or estimate"
    exit 1
}
set inputs [list $odb_path $::env(TECH_TCL) $::env(RC_TABLE) $sdc_path $::env(FLOW_SCRIPTS)/backend.tcl]
if {$stage eq "routed"} { lappend inputs $spef_path }
if {[info exists ::env(CHECK_REFERENCE_CELLS)]} { lappend inputs $::env(CHECK_REFERENCE_CELLS) }
if {[info exists ::env(CHECK_FUNC_SLACKS)]} { lappend inputs $::env(CHECK_FUNC_SLACKS) }
foreach path $inputs {
    if {![file exists $path]} {
        puts "endpoint_slack: $path does not exist"
        exit 1
    }
}

# The flow's corners and estimates. Placement times the slow corner alone.
if {$stage eq "place"} { set ::env(FLOW_CORNERS) ss }
source $::env(FLOW_SCRIPTS)/backend.tcl
read_db $odb_path
set block [ord::get_db_block]

# The mode's own constraints: in func, scan enable is held at 0.
unset -nocomplain ::env(REM_FREE_SCAN)
proc read_mode_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::sdc_path
    set_propagated_clock [all_clocks]
    record_port_cases
}

# The cases that the mode's SDC sets on input ports, for the slack file: the
# check accepts an untimed clock-gate test-enable pin only where the mode's SDC
# holds test_mode and another mode times the pin, and a func endpoint missing
# in shift only when the shift SDC holds its port.
proc record_port_cases {} {
    set ::port_cases {}
    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input inout}} continue
        set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
        if {$value ne "X"} { lappend ::port_cases [get_full_name $port] $value }
    }
}

# Parasitics before the SDC, whose port budgets count from the clock arrival
# that they give. A load that the SDC sets is timed wrongly until the SPEF is
# read again.
switch $stage {
    place {
        set_estimates
        estimate_parasitics -placement
        read_sdc $sdc_path
        record_port_cases
    }
    cts - estimate {
        set_estimates
        estimate_parasitics -placement
        read_mode_constraints
    }
    grt {
        set_estimates
        estimate_parasitics -global_routing
        read_mode_constraints
    }
    routed {
        foreach corner $corners {
            read_spef -corner $corner $spef_path
        }
        read_mode_constraints
        foreach corner $corners {
            read_spef -corner $corner $spef_path
        }
    }
}
report_parasitic_annotation

# cells of this stage, for a later stage to compare its paths with
if {[info exists ::env(CHECK_CELLS)]} {
    set cells [open $::env(CHECK_CELLS) w]
    foreach cell [get_cells *] {
        puts $cells "[get_full_name $cell] [get_property $cell ref_name]"
    }
    close $cells
}

# cells of an earlier stage: those on a path here that are new or resized
set reference {}
if {[info exists ::env(CHECK_REFERENCE_CELLS)]} {
    set handle [open $::env(CHECK_REFERENCE_CELLS)]
    while {[gets $handle line] >= 0} {
        dict set reference {*}$line
    }
    close $handle
}

# Drivers of a pin back to the ports, at most 16 cells. Each is written as
# cell:instance:master or port:name; undriven:net marks a net without driver
# and more a cone cut short.
proc driver_cone {pin} {
    set cone {}
    set seen {}
    set queue [list $pin]
    while {[llength $queue]} {
        set queue [lassign $queue load]
        set net [get_nets -quiet -of_objects $load]
        # a pin without a net reads as NULL
        if {$net eq "" || $net eq "NULL"} {
            lappend cone "undriven:[get_full_name $load]"
            continue
        }
        set drivers 0
        foreach port [get_ports -quiet -of_objects $net] {
            if {[get_property $port direction] in {input inout}} {
                lappend cone "port:[get_full_name $port]"
                incr drivers
            }
        }
        foreach driver [get_pins -quiet -of_objects $net] {
            if {[get_property $driver direction] ni {output inout}} continue
            incr drivers
            set inst [$driver instance]
            set inst_name [get_full_name $inst]
            if {[dict exists $seen $inst_name]} continue
            dict set seen $inst_name 1
            if {[dict size $seen] > 16} {
                lappend cone more
                return [join $cone ,]
            }
            lappend cone "cell:$inst_name:[get_property $inst ref_name]"
            lappend queue {*}[get_pins -quiet -of_objects $inst -filter "direction == input"]
        }
        if {!$drivers} { lappend cone "undriven:[get_full_name $net]" }
    }
    return [join $cone ,]
}

# One line an endpoint: slack, data arrival, required time and arrival at the
# startpoint in ps, the startpoint, and the new or resized cells on the path.
# An endpoint without a constrained path is written as untimed, with the kind
# of pin: an output without loads, a clock pin or a data pin. A data pin also
# gets its cell's master and its driver cone.
sta::worst_slack_cmd max
set out [open $out_path w]
puts $out "# endpoint slack_ps arrival_ps required_ps start_arrival_ps startpoint changed_cells ($stage, $mode, [join $corners " "])"
foreach {port value} [lsort -stride 2 -index 0 $port_cases] {
    puts $out "# case $port $value"
}
set timed 0
set endpoints [sta::endpoints]
set endpoint_names {}
foreach pin $endpoints {
    set name [get_full_name $pin]
    dict set endpoint_names $name 1
    set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL" || abs([$path slack]) > 1e-6} {
        if {![$pin is_top_level_port] && [get_property $pin direction] eq "output"} {
            set kind unloaded
        } elseif {[llength [get_property $pin clocks]]} {
            set kind clock
        } else {
            set kind data
        }
        if {$kind eq "data"} {
            set master [expr {[$pin is_top_level_port] ? "-" : [get_property [$pin instance] ref_name]}]
            puts $out "$name untimed data $master [driver_cone $pin]"
        } else {
            puts $out "$name untimed $kind"
        }
        continue
    }
    set start [$path start_path]
    set changed {}
    if {[dict size $reference]} {
        foreach path_pin [$path pins] {
            set inst [$path_pin instance]
            if {$inst eq "NULL" || [$path_pin is_top_level_port]} continue
            set inst_name [get_full_name $inst]
            set master [get_property $inst ref_name]
            if {![dict exists $reference $inst_name]} {
                dict set changed $inst_name new
            } elseif {[dict get $reference $inst_name] ne $master} {
                dict set changed $inst_name resized
            }
        }
    }
    set changes [join [lmap {inst kind} $changed {string cat $inst : $kind}] ","]
    puts $out [format "%s %.2f %.2f %.2f %.2f %s %s" $name [sta::time_sta_ui [$path slack]] \
        [sta::time_sta_ui [$path arrival]] [sta::time_sta_ui [$path required]] \
        [sta::time_sta_ui [$start arrival]] [get_full_name [$start pin]] [expr {$changes eq "" ? "-" : $changes}]]
    incr timed
}

# Func endpoints that are not endpoints here, each with the logic value that
# OpenSTA gives the pin and its driver cone; missing marks a pin that this
# database lacks. Then the endpoints here that func does not have, each with
# its master and driver cone.
if {[info exists ::env(CHECK_FUNC_SLACKS)]} {
    set func_names {}
    set handle [open $::env(CHECK_FUNC_SLACKS)]
    while {[gets $handle line] >= 0} {
        if {[string index $line 0] eq "#" || [string trim $line] eq ""} continue
        set name [lindex [split $line] 0]
        dict set func_names $name 1
        if {[dict exists $endpoint_names $name]} continue
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            puts $out "$name dropped - X missing"
            continue
        }
        set master [expr {[$pin is_top_level_port] ? "-" : [get_property [$pin instance] ref_name]}]
        puts $out "$name dropped $master [sta::pin_sim_logic_value $pin] [driver_cone $pin]"
    }
    close $handle
    foreach pin $endpoints {
        set name [get_full_name $pin]
        if {[dict exists $func_names $name]} continue
        set master [expr {[$pin is_top_level_port] ? "-" : [get_property [$pin instance] ref_name]}]
        puts $out "$name added $master [driver_cone $pin]"
    }
}
close $out
puts "endpoint_slack: $timed timed endpoints of [llength $endpoints] ($stage, $mode)"
if {!$timed} {
    puts "endpoint_slack: no timed endpoint"
    exit 1
}
