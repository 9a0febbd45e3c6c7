# ECO round on the routed block: repair what the extracted timing shows, reroute and extract again
source $::env(FLOW_SCRIPTS)/backend.tcl
source $::env(FLOW_SCRIPTS)/extract.tcl
source $::env(FLOW_SCRIPTS)/clock_report.tcl
# Round 1 starts from the routed database. When the extraction after it still
# shows hold under ECO_HOLD_TARGET_PS, round 2 starts from round 1's database
# (ECO_INPUT, ECO_ROUND), at most two rounds in all.
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "8_drt"}]
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_db $::env(OUT_DIR)/$input.odb
puts "ECO: round $round from $input"
set block [ord::get_db_block]
set reports $::env(REPORTS)
set out $::env(OUT_DIR)

# extracted parasitics of the routed block at every corner. The SDC's port
# budgets count from the mean clock arrival, so the SPEF comes before the
# SDC; a load that the SDC sets is timed wrongly until the SPEF is read
# again, so it is read once more after. (Read the other way round, run 9's
# ECO took the scan-in budgets from a tree without wires and repaired 10 ps
# more hold than the routed figure asked for.)
set spef $out/$input.spef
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
    write_summary 9_eco eco.tcl [list "round $round: no repair needed, database unchanged"]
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
    if {$round == 1} {
        repair_hold_after_snapshot $hold_margin
    } else {
        repair_hold_at_pins $hold_margin $setup_margin
    }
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

# A wire that stops on a gcell line inside a pin of its own net is routed
# again. The detailed router splits wires where its work boxes meet, on gcell
# lines, and when it reads such a wire back, the box on the wire's side of the
# cut takes the pin as reached there. If all access points of the pin lie on
# the other side, that box has none and the router stops with DRT-1231. Runs 13
# and 15 stopped so on records_q[45]_reg/SE, whose scan-enable wire from the
# drt stage ends at x = 35.91 um, on an edge of the first iteration's boxes.
set gcell_x {}
set gcell_y {}
foreach x [[$block getGCellGrid] getGridX] { dict set gcell_x $x 1 }
foreach y [[$block getGCellGrid] getGridY] { dict set gcell_y $y 1 }
set decoder [odb::dbWireDecoder]
set cut_pins {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} continue

    # wire ends without extension on a gcell line across the wire
    set cuts {}
    set last {}
    set start_cut 0
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_POINT} {
            lassign [$decoder getPoint] x y
            set extension -1
        } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint_ext] x y extension
        } else {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set last {}
            }
            continue
        }
        if {[llength $last]} {
            set wire_layer [[$decoder getLayer] getName]
            if {$y == [lindex $last 1]} {
                set axis 0
                set lines $gcell_x
            } else {
                set axis 1
                set lines $gcell_y
            }
            if {$extension == 0 && [dict exists $lines [lindex [list $x $y] $axis]]} {
                lappend cuts $wire_layer $x $y
            }
            if {$start_cut && [dict exists $lines [lindex $last $axis]]} {
                lappend cuts $wire_layer {*}$last
            }
        }
        set start_cut [expr {![llength $last] && $extension == 0}]
        set last [list $x $y]
    }
    if {![llength $cuts]} continue

    # pins of the net under those ends
    set shapes {}
    foreach iterm [$net getITerms] {
        foreach shape [$iterm getGeometries] {
            lappend shapes "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" {*}$shape
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend shapes [$bterm getName] [$box getTechLayer] [$box getBox]
            }
        }
    }
    foreach {pin layer rect} $shapes {
        foreach {cut_layer x y} $cuts {
            if {[$layer getName] eq $cut_layer && [$rect xMin] <= $x && $x <= [$rect xMax]
                && [$rect yMin] <= $y && $y <= [$rect yMax]} {
                dict set nets [$net getName] $net
                lappend cut_pins $pin
            }
        }
    }
}
puts "ECO: [llength $cut_pins] pins under a wire cut on a gcell line, their nets are routed again"
foreach pin $cut_pins { puts "  $pin" }

# A pin that the check above misses can still stop the router with DRT-1231.
# Its net is routed again from its guides once its wires are gone, but not in
# the session that stopped: there a second detailed_route kept 77 violations of
# the broken first pass through 64 iterations. So this stage then starts again
# in a new session with the named pins in ECO_ACCESS_PINS, whose nets lose
# their wires here, at most three sessions in all.
set access_pins [expr {[info exists ::env(ECO_ACCESS_PINS)] ? $::env(ECO_ACCESS_PINS) : {}}]
set session [expr {[info exists ::env(ECO_SESSION)] ? $::env(ECO_SESSION) : 1}]
foreach pin $access_pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "ECO: no instance for pin $pin" }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "ECO: no net on pin $pin" }
    set net [$iterm getNet]
    dict set nets [$net getName] $net
    puts "ECO: $pin had no access point in session [expr {$session - 1}], net [$net getName] is routed again"
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "ECO: $changed new, resized or moved cells, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $reports/9_eco_congestion.rpt

set drc_report $reports/9_eco_drc.rpt
file delete $drc_report
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $drc_report -verbose 1} message]
set route_log [utl::teeStringEnd]
if {$failed} {
    set pins {}
    foreach {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $route_log] { lappend pins $pin }
    if {$message ne "DRT-1231" || ![llength $pins] || $session >= 3} {
        error "ECO routing stopped in session $session: $message"
    }
    puts "ECO: session $session stopped with DRT-1231 on [join $pins {, }]; starting session [expr {$session + 1}]"
    set ::env(ECO_ACCESS_PINS) [lsort -unique [concat $access_pins $pins]]
    set ::env(ECO_SESSION) [expr {$session + 1}]
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco.tcl >@ stdout 2>@ stderr}]} {
        puts "ECO: session [expr {$session + 1}] failed"
        exit 1
    }
    exit 0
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
    "round $round: cells new, resized or moved $changed, nets routed again [dict size $nets], router session $session, router violations $violations"] \
    $clock_lines]

# Round 2. Hold repair splits a driver's net, and the loads left on the old
# net keep its extracted wire until it is routed again: in run 20 a descriptor
# macro's addr_in[2] lost 8.9 ps so (its driver's load fell from 3.7 to 1.5 fF
# once the new cell on its other load was routed), and hold at FF ended at
# +3.8 ps against the 8 ps margin. When the new extraction shows hold under
# ECO_HOLD_TARGET_PS, a second round repairs from it in a new session, pin by
# pin on that extraction (repair_hold_at_pins), since repair_timing's own view
# of the nets it tries is the estimate that missed. Round 1's
# database and reports are kept as 9_eco_round1*; if round 2 fails, they stand.
set hold_target $::env(ECO_HOLD_TARGET_PS)
set worst_hold {}
foreach corner $corners {
    set worst [sta::time_sta_ui [sta::worst_slack_scene $corner min]]
    if {$worst_hold eq "" || $worst < $worst_hold} { set worst_hold $worst }
}
if {$round == 1 && $worst_hold < $hold_target} {
    puts [format "ECO: worst hold %.1f ps after round 1 is under the target of %s ps; round 2 follows" $worst_hold $hold_target]
    set kept {}
    foreach path [concat [list $out/9_eco.odb $out/9_eco.spef] [glob -nocomplain $reports/9_eco*]] {
        set copy [regsub {9_eco} $path 9_eco_round1]
        file copy -force $path $copy
        dict set kept $copy $path
    }
    set ::env(ECO_INPUT) 9_eco_round1
    set ::env(ECO_ROUND) 2
    set ::env(ECO_SESSION) 1
    set ::env(ECO_ACCESS_PINS) {}
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -exit $::env(FLOW_SCRIPTS)/eco.tcl >@ stdout 2>@ stderr} message]} {
        puts "ECO: round 2 failed ($message); round 1's database and reports stand"
        foreach path [glob -nocomplain $reports/9_eco*] {
            if {![string match *9_eco_round1* $path]} { file delete -force $path }
        }
        dict for {copy path} $kept { file copy -force $copy $path }
    }
}
