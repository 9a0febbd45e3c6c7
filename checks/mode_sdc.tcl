# Every register clocked and every endpoint constrained in one mode, with the
# SDC as handed over (CHECK_SDC), in OpenSTA at SS. The clocks are propagated
# and the tree is taken as built, as the integration notes ask of a reader of
# the SDC. No parasitics are read: clock reach and constraints do not depend on
# them. Fails on an unclocked register or latch pin, an unconstrained endpoint,
# a register that no clock reaches, or any line of check_setup that it cannot
# read.
foreach name {CHECK_ODB CHECK_SDC CHECK_MODE CHECK_REPORT} {
    if {![info exists ::env($name)]} {
        puts "mode_sdc: FAIL $name is not set"
        exit 1
    }
}
set mode $::env(CHECK_MODE)
foreach path [list $::env(CHECK_ODB) $::env(CHECK_SDC) $::env(TECH_TCL)] {
    if {![file exists $path]} {
        puts "mode_sdc: FAIL $path does not exist"
        exit 1
    }
}

source $::env(TECH_TCL)
suppress_message STA 1212
foreach lib $libs_ss {
    read_liberty $lib
}
read_db $::env(CHECK_ODB)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set text [sta::redirect_string_end]

# check_setup writes a header for each kind of problem and, with -verbose, one
# indented line for each pin under it. Nothing else is expected.
set counts [dict create unclocked 0 unconstrained 0]
array set listed {unclocked {} unconstrained {}}
set unread {}
set header ""
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (?:is|are) (\d+) unclocked register/latch pins?\.$} $line -> count]} {
        dict set counts unclocked $count
        set header unclocked
    } elseif {[regexp {^Warning: There (?:is|are) (\d+) unconstrained endpoints?\.$} $line -> count]} {
        dict set counts unconstrained $count
        set header unconstrained
    } elseif {$header ne "" && [regexp {^\s+\S+$} $line]} {
        lappend listed($header) [string trim $line]
        continue
    } else {
        lappend unread "  unread: $line"
        set header ""
        continue
    }
}

# check_setup counts an endpoint that only a set_max_delay bounds as
# unconstrained. Such an endpoint has a path with a finite slack; the others
# have none.
set bounded 0
set open_names {}
foreach name $listed(unconstrained) {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set port [get_ports -quiet $name]
        if {$port ne ""} { set pin [sta::get_port_pin $port] }
    }
    set path "NULL"
    if {$pin ne ""} {
        sta::worst_slack_cmd max
        set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] max]
    }
    if {$path ne "NULL" && abs([$path slack]) < 1e-6} {
        incr bounded
    } else {
        lappend open_names $name
    }
}
set listed_unclocked [llength $listed(unclocked)]

# A register is clocked when a clock edge arrives at its clock pin. OpenSTA
# still names the clock of a pin behind a gate whose test enable is held
# constant, but no edge arrives there: its arrival is infinite.
set registers 0
set clocked 0
set unclocked_names {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    incr registers
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        incr clocked
    } elseif {[llength $unclocked_names] < 20} {
        lappend unclocked_names [get_full_name $pin]
    }
}
set unread_lines [llength [lsearch -all $unread "  unread: *"]]

set out [open $::env(CHECK_REPORT) w]
set lines [list \
    "Registers and endpoints in $mode, SDC [file tail $::env(CHECK_SDC)], database [file tail $::env(CHECK_ODB)], SS" \
    [format "  edge-triggered registers              %6d" $registers] \
    [format "  of them with a clock edge at the pin  %6d" $clocked] \
    [format "  unclocked register or latch pins      %6d" [dict get $counts unclocked]] \
    [format "  endpoints check_setup calls unconstrained %2d" [dict get $counts unconstrained]] \
    [format "    of them bounded by a set_max_delay  %6d" $bounded] \
    [format "    unconstrained                       %6d" [llength $open_names]] \
    [format "  lines of check_setup not understood   %6d" $unread_lines]]
foreach name $unclocked_names { lappend lines "  no clock edge: $name" }
foreach name [lrange $listed(unclocked) 0 19] { lappend lines "  unclocked: $name" }
foreach name [lrange $open_names 0 19] { lappend lines "  unconstrained: $name" }
foreach line $unread { lappend lines $line }
set passed [expr {$registers > 0 && $clocked == $registers && [dict get $counts unclocked] == 0 \
    && $listed_unclocked == [dict get $counts unclocked] \
    && $bounded + [llength $open_names] == [dict get $counts unconstrained] \
    && [llength $listed(unconstrained)] == [dict get $counts unconstrained] \
    && [llength $open_names] == 0 && $unread_lines == 0}]
lappend lines "mode_sdc: [expr {$passed ? {pass} : {FAIL}}] ($mode)"
foreach line $lines {
    puts $line
    puts $out $line
}
close $out
if {!$passed} { exit 1 }
