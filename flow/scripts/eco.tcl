# ECO round on the routed block: repair what the extracted timing shows, reroute and extract again
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
read_db $::env(OUT_DIR)/8_drt.odb
set block [ord::get_db_block]
set reports $::env(REPORTS)
set out $::env(OUT_DIR)

# extracted parasitics of the routed block at every corner. The SDC's port
# budgets count from the mean clock arrival, so the SPEF comes before the
# SDC; a load that the SDC sets is timed wrongly until the SPEF is read
# again, so it is read once more after. (Read the other way round, run 9's
# ECO took the scan-in budgets from a tree without wires and repaired 10 ps
# more hold than the routed figure asked for.)
set spef $out/8_drt.spef
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints
foreach corner $corners {
    read_spef -corner $corner $spef
}

# Sign-off reads the same constraints and extraction. The margins cover the
# small difference between its timer set-up and ours.
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_miss 0
set hold_miss 0
foreach corner $corners {
    if {[sta::time_sta_ui [sta::worst_slack_scene $corner max]] < $setup_margin} { set setup_miss 1 }
    if {[sta::time_sta_ui [sta::worst_slack_scene $corner min]] < $hold_margin} { set hold_miss 1 }
}
# Slew, capacitance and fanout violations, counted from the checker's report.
# (The fanout counter of this OpenSTA crashes on the routed block.)
proc electrical_violations {path} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $path
    set handle [open $path]
    set count [regexp -all -line {\(VIOLATED\)} [read $handle]]
    close $handle
    return $count
}
set electrical [electrical_violations $reports/9_eco_electrical_before.txt]
set before [concat [slack_lines] [list "slew, capacitance and fanout violations $electrical"]]
puts "Before the ECO:"
puts [join $before \n]

# nothing to repair
if {!$setup_miss && !$hold_miss && !$electrical} {
    file copy -force $spef $out/9_eco.spef
    write_stage 9_eco
    write_summary 9_eco eco.tcl [list "no repair needed, database unchanged"]
    exit
}

# placement before the change
set placed {}
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# repair
global_route -start_incremental
set_dont_use $dont_use
# test_mode is held at 0 in the functional constraints but switches in test, so
# its net is repaired with the case lifted, as in placement.
if {$electrical} {
    unset_case_analysis [get_ports test_mode]
    repair_design -verbose
    set_case_analysis 0 [get_ports test_mode]
}
if {$setup_miss} {
    repair_timing -setup -setup_margin $setup_margin -verbose
}
if {$hold_miss} {
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    set_dont_use $dont_use
}

# Only new and resized cells move: the others are locked while the placer runs.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [lindex [dict get $placed $name] 0] eq [[$inst getMaster] getName]} {
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
check_placement -verbose

# Every net on a new, resized or moved cell is routed again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}

# A new cell can take the access points of a pin next to it whose net is not
# touched otherwise: run 13's first ECO round stopped 3 minutes into detailed
# routing with DRT-1231 on the SE pin of a flop beside a new hold buffer.
# The signal nets of the cells that touch a new, resized or moved cell (its
# box grown by one row and 1 um to each side) are therefore routed again too.
set grow_x [$block getDbUnitsPerMicron]
set grow_y [[[lindex [$block getRows] 0] getSite] getHeight]
set boxes {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $grow_x}] [expr {[$box yMin] - $grow_y}] \
        [expr {[$box xMax] + $grow_x}] [expr {[$box yMax] + $grow_y}]]
}
set neighbour_nets 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set near 0
    foreach grown $boxes {
        lassign $grown x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            set near 1
            break
        }
    }
    if {!$near} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {![dict exists $nets [$net getName]]} {
            dict set nets [$net getName] $net
            incr neighbour_nets
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed new, resized or moved cells, [dict size $nets] nets to route again, $neighbour_nets of them on neighbouring cells"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

# Should the router still find a pin without an access point, the wires of
# that pin's net are destroyed as well and the router runs again, up to three
# times. Any other error stops the stage.
set drc_report $reports/9_eco_drc.rpt
for {set round 1} {1} {incr round} {
    file delete $drc_report
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
    set route_log [utl::teeStringEnd]
    if {!$failed} break
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {$message ne "DRT-1231" || ![llength $pins] || $round >= 3} {
        write_stage 9_eco_failed
        error "ECO routing stopped: $message"
    }
    foreach {line pin} $pins {
        set slash [string last / $pin]
        set inst_name [string range $pin 0 [expr {$slash - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
        if {$inst eq "NULL"} { error "ECO routing: no instance for pin $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        dict set nets [$net getName] $net
        puts "ECO: $pin has no access point, net [$net getName] is routed again"
    }
}
set violations 0
if {[file exists $drc_report]} {
    set handle [open $drc_report]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
}
if {$violations} {
    write_stage 9_eco_failed
    error "ECO routing left $violations violations, see $drc_report"
}
if {![design_is_routed -verbose]} {
    write_stage 9_eco_failed
    error "ECO left unrouted nets"
}
global_connect
write_stage 9_eco

# timing on the new extraction
read_extracted $out/9_eco.spef
write_timing $reports/9_eco_timing.txt
set clock_lines [clock_report $reports/9_eco_clocks.txt]
set electrical_after [electrical_violations $reports/9_eco_electrical_after.txt]
write_summary 9_eco eco.tcl [concat [list "before the ECO:"] $before [list "after the ECO: as above" \
    "slew, capacitance and fanout violations $electrical_after" \
    "cells new, resized or moved $changed, nets routed again [dict size $nets], router runs $round, router violations $violations"] \
    $clock_lines]
