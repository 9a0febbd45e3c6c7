# Driver-to-load wire delay of every sink of the nets longer than 20 um, at SS,
# with estimated (CHECK_PARASITICS=estimated) or extracted parasitics
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/8_drt.odb"}]
set tech_path [expr {[info exists ::env(CHECK_TECH)] ? $::env(CHECK_TECH) : "build/flow/tech/tech.tcl"}]
set sdc_path [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/rem_func.sdc"}]
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "estimated"}]
set rc_table [expr {[info exists ::env(CHECK_RC_TABLE)] ? $::env(CHECK_RC_TABLE) : "flow/rc_table.tcl"}]
set spef_path [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "build/checks/correlation/extracted.spef"}]
set out_path $::env(CHECK_DELAYS)
set nets_path [expr {[info exists ::env(CHECK_NETS)] ? $::env(CHECK_NETS) : "build/checks/correlation/rc_nets.txt"}]
set min_length 20.0
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

set inputs [list $odb_path $tech_path $sdc_path $nets_path [expr {$parasitics eq "estimated" ? $rc_table : $spef_path}]]
foreach path $inputs {
    if {![file exists $path]} {
        puts "wire_delay: $path does not exist"
        exit 1
    }
}

# routed lengths from the RC fit's table of the same database
set long_nets {}
set handle [open $nets_path]
while {[gets $handle line] >= 0} {
    if {[string match "#*" $line]} continue
    set fields [split $line " "]
    set length [tcl::mathop::+ {*}[lrange $fields 2 8]]
    if {$length > $min_length} { dict set long_nets [lindex $fields 0] $length }
}
close $handle
if {![dict size $long_nets]} {
    puts "wire_delay: no net in $nets_path is longer than $min_length um"
    exit 1
}

source $tech_path
suppress_message STA 1212
foreach lib $libs_ss {
    read_liberty $lib
}
read_db $odb_path
set block [ord::get_db_block]

# constraints as the flow reads them once the tree is built
set ::clock_tree_built 1
set ::env(REM_FREE_SCAN) 1
read_sdc $sdc_path
set_propagated_clock [all_clocks]

# The estimate follows the global routes where the database keeps them, as
# the flow's global-route stage does.
if {$parasitics eq "estimated"} {
    source $rc_table
    set guided 0
    foreach net [$block getNets] {
        if {[llength [$net getGuides]]} {
            set guided 1
            break
        }
    }
    set estimate [expr {$guided ? "-global_routing" : "-placement"}]
    estimate_parasitics $estimate
    puts "wire_delay: estimate_parasitics $estimate with $rc_table"
} elseif {$parasitics eq "extracted"} {
    read_spef $spef_path
    puts "wire_delay: extracted parasitics from $spef_path"
} else {
    puts "wire_delay: CHECK_PARASITICS must be estimated or extracted"
    exit 1
}
report_parasitic_annotation

# One line a sink: net, routed length in um, load pin, worst of rise and fall in ps
set out [open $out_path w]
puts $out "# net length_um load delay_ps ($parasitics)"
set sinks 0
foreach net [get_nets *] {
    set name [[sta::sta_to_db_net $net] getName]
    if {![dict exists $long_nets $name]} continue
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set loads [concat $loads [get_ports -quiet -of_objects $net -filter "direction == output"]]
    set driver [lindex [concat $drivers $ports] 0]
    if {$driver eq ""} continue
    foreach load $loads {
        set delay ""
        foreach edge [get_timing_edges -from $driver -to $load] {
            set delay [expr max([get_property $edge delay_max_rise], [get_property $edge delay_max_fall])]
        }
        if {$delay eq ""} continue
        puts $out [format "%s %.3f %s %.4f" $name [dict get $long_nets $name] [get_full_name $load] $delay]
        incr sinks
    }
}
close $out
puts "wire_delay: $sinks sinks on nets longer than $min_length um"
if {!$sinks} {
    puts "wire_delay: no sink measured"
    exit 1
}
