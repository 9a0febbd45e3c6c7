# Technology, corners, estimates and stage reports for the stages from the clock tree on
source $::env(TECH_TCL)
set_thread_count $::env(NUM_THREADS)

# The kit's Liberty has timing groups on tie-cell outputs (1212), a few RVT FF
# cells lack arcs that their SS twins have (1111), and the macros' typical view
# is read once for each corner (1140). OpenSTA warns for every one.
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140

# Slow and fast corners, each with the macros' typical view. A session that
# writes a timing view loads one corner alone (FLOW_CORNERS).
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "ss ff"}]
define_corners {*}$corners
foreach corner $corners {
    foreach lib [set libs_$corner] {
        read_liberty -corner $corner $lib
    }
}

proc set_estimates {} {
    # The platform's values, then the table fitted to this block's extraction
    source $::layer_rc
    source $::env(RC_TABLE)
    # Clock nets run mostly on M5, and with M5's values the estimated insertion
    # of run 6 came within 5 ps of the extracted one.
    set_wire_rc -clock -layer M5
    # The platform gives M8 and M9 no resistance, which stops IR analysis. The
    # values are the extraction rules' own.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# The SDC counts port budgets from the mean clock arrival, so it is read once
# the tree exists and the parasitics are set. Scan enable and test mode stay
# free, so that repair also sees the shift paths.
proc read_constraints {} {
    set ::clock_tree_built 1
    set ::env(REM_FREE_SCAN) 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

# Hold repair after the clock-tree snapshot (global route and the ECO round).
# repair_timing -hold inserts one buffer type throughout, the one with the most
# hold delay per area among those it may use: HB4xp67, about 75 ps at SS, for a
# miss of a few ps. After the snapshot that delay comes straight off the setup
# slack of its path, and such cells were the cause of every endpoint of run 14
# that lost more than the clock-tree margin. Here only the smallest delay cell
# is offered (HB1xp67: 13 to 15 ps at FF, 22 to 28 ps at SS, from the kit's
# Liberty); a larger miss takes several of them.
proc repair_hold_after_snapshot {hold_margin} {
    set small [lsearch -all -inline $::hold_cells HB1xp67_*]
    if {[llength $small] == 0} {
        error "no HB1xp67 cell in the hold cell list"
    }
    set others {BUF*_ASAP7_75t_* HB2xp67_* HB3xp67_* HB4xp67_*}
    unset_dont_use $small
    set_dont_use $others
    repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -verbose
    unset_dont_use {BUF*_ASAP7_75t_*}
    set_dont_use $::dont_use
}

# Hold repair pin by pin, on the parasitics that are loaded (the ECO round's
# second round, on its own extraction). repair_timing times a net that it has
# tried and undone on estimated parasitics, and in run 20's ECO round that
# estimate put a descriptor macro's addr_in[2] at +12.7 ps at FF where the
# extraction read +3.8 ps, so its repair ended without a cell there. Here each
# endpoint under the margin at any corner gets HB1xp67 cells of its own,
# placed at the pin, one for each 12 ps missing (13 to 15 ps at FF), as many
# as its setup slack at the first corner pays at 50 ps each (22 to 28 ps at
# SS for a small load, more on a long wire). Returns the number of cells; with dry_run 1 it only reports.
proc repair_hold_at_pins {hold_margin setup_margin {dry_run 0}} {
    set cell [lindex [lsearch -all -inline $::hold_cells HB1xp67_ASAP7_75t_R] 0]
    if {$cell eq ""} { error "no HB1xp67_ASAP7_75t_R in the hold cell list" }
    set short {}
    foreach corner $::corners {
        foreach path_end [find_timing_paths -path_delay min -scenes $corner -slack_max $hold_margin \
                              -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
            set pin [get_property $path_end endpoint]
            set name [get_full_name $pin]
            set slack [get_property $path_end slack]
            if {![dict exists $short $name] || $slack < [lindex [dict get $short $name] 1]} {
                dict set short $name [list $pin $slack]
            }
        }
    }
    set count 0
    dict for {name entry} $short {
        lassign $entry pin hold
        set setup_paths [find_timing_paths -path_delay max -scenes [lindex $::corners 0] -to $pin]
        set setup [expr {[llength $setup_paths] ? [get_property [lindex $setup_paths 0] slack] : 1e6}]
        set wanted [expr {int(ceil(($hold_margin - $hold) / 12.0))}]
        set paid [expr {int(floor(($setup - $setup_margin) / 50.0))}]
        set cells [expr {min($wanted, $paid, 3)}]
        puts [format "hold at pin: %s hold %.1f ps setup %.1f ps, %d of %d cells" $name $hold $setup $cells $wanted]
        if {$cells < 1 || $dry_run} {
            incr count [expr {max($cells, 0)}]
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xMin]
            set y [$box yMin]
        }
        for {set i 0} {$i < $cells} {incr i} {
            set net [get_nets -of_objects $pin]
            insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
                -location [list [microns $x] [microns $y]] \
                -buffer_name hold_pin -net_name net_hold_pin
            incr count
        }
    }
    puts "hold at pins: [dict size $short] endpoints under $hold_margin ps, $count HB1xp67 cells"
    return $count
}

proc dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc write_stage {name} {
    write_db $::env(OUT_DIR)/$name.odb
}

proc ps {seconds} {
    return [format %.1f [sta::time_sta_ui $seconds]]
}

# Setup and hold at each corner, in ps
proc slack_lines {} {
    set lines {}
    foreach corner $::corners {
        foreach {check side} {setup max hold min} {
            set worst [sta::worst_slack_scene $corner $side]
            set total [sta::total_negative_slack_scene_cmd $corner $side]
            lappend lines [format "%-5s %-2s worst slack %8s ps  TNS %10s ps" $check $corner \
                [ps $worst] [ps $total]]
        }
    }
    return $lines
}

# Cells exclude taps, fill and decap. Utilization counts cells and macros over
# the core less the keep-out, as the floorplan does.
proc design_lines {} {
    set block [ord::get_db_block]
    set cells 0
    set slvt 0
    set hold 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} { incr hold }
        set master [$inst getMaster]
        set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    set core [$block getCoreArea]
    set keepout_area 0.0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set keepout_area [expr {$keepout_area + [microns [$box getDX]] * [microns [$box getDY]]}]
    }
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]] - $keepout_area}]
    return [list \
        [format "cells        %d" $cells] \
        [format "SLVT cells   %d (%.1f %%)" $slvt [expr {100.0 * $slvt / max(1, $cells)}]] \
        [format "hold cells   %d" $hold] \
        [format "cell area    %.1f um2" $cell_area] \
        [format "utilization  %.1f %%" [expr {100 * ($cell_area + $macro_area) / $core_area}]]]
}

# Stage summary: slack at both corners, size, and the stage's own lines
proc write_summary {stage script extra} {
    set path $::env(REPORTS)/$stage.txt
    set summary [open $path w]
    puts $summary "# Generated by flow/scripts/$script"
    foreach line [concat [slack_lines] [design_lines] $extra] {
        puts $summary $line
    }
    close $summary
    puts [exec cat $path]
}

# Worst paths of each kind at each corner
proc write_timing {path} {
    set out [open $path w]
    close $out
    foreach corner $::corners {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $path
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $path
    }
    report_checks -path_delay max -scenes [lindex $::corners 0] -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $path
    report_checks -path_delay min -scenes [lindex $::corners end] -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $path
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
}
