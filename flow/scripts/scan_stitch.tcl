# Scan chain stitching by location after global placement. Sixteen chains run
# on clk and one on reg_clk, so that no chain mixes clocks. SDFHx1 has only QN,
# so every stage inverts: a bit that passes N flops leaves inverted when N is odd.
set block [ord::get_db_block]
set clk_chains 16

# synchronizer flops, by hierarchical path from synthesis
set sync_prefixes {}
set handle [open $::env(OUT_DIR)/sync_cells.txt]
foreach line [split [read $handle] "\n"] {
    set line [string trim $line]
    if {$line ne "" && ![string match "#*" $line]} { lappend sync_prefixes $line. }
}
close $handle

proc plain_name {name} {
    return [string map {\\ ""} $name]
}

proc is_sync {inst} {
    set name [plain_name [$inst getName]]
    foreach prefix $::sync_prefixes {
        if {[string first $prefix $name] == 0} { return 1 }
    }
    return 0
}

# Clock root of a net: back through clock gates, buffers and inverters to a port
proc clock_root {net} {
    global root_of
    set start $net
    if {[info exists root_of($start)]} { return $root_of($start) }
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} break
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} { set input [$inst findITerm A] }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    set root_of($start) $root
    return $root
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order inside one region: up the west half, down the east half
proc route_order {flops} {
    set items {}
    foreach inst $flops {
        lappend items [list $inst {*}[center $inst]]
    }
    set items [lsort -integer -index 1 $items]
    set half [expr {[llength $items] / 2}]
    set west [lsort -integer -increasing -index 2 [lrange $items 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $items $half end]]
    return [lmap item [concat $west $east] {lindex $item 0}]
}

# Equal split of a list into count parts, in order
proc split_even {items count} {
    set parts {}
    set total [llength $items]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $total / $count}]
        set last [expr {($part + 1) * $total / $count - 1}]
        lappend parts [lrange $items $first $last]
    }
    return $parts
}

# Remove a net that lost its last load, with the tie cells and buffers that drove only it
proc prune_net {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    set inputs {}
    foreach inst $drivers {
        if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} return
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { prune_net $input }
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc stitch {chain flops} {
    set block [ord::get_db_block]
    # no chain may end on a synchronizer
    set last [expr {[llength $flops] - 1}]
    if {[is_sync [lindex $flops $last]]} {
        for {set k [expr {$last - 1}]} {$k >= 0} {incr k -1} {
            if {![is_sync [lindex $flops $k]]} break
        }
        if {$k < 0} { error "chain $chain holds synchronizer flops only" }
        set tail [lindex $flops $k]
        set flops [lreplace $flops $k $k]
        lappend flops $tail
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $flops {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    if {$old ne "NULL"} {
        $out disconnect
        prune_net $old
    }
    $out connect $previous
    return $flops
}

# scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set root [clock_root [[$inst findITerm CLK] getNet]]
    dict lappend domains $root $inst
}
foreach root [dict keys $domains] {
    if {$root ni {clk reg_clk}} {
        error "[llength [dict get $domains $root]] scan flops are clocked from '$root'"
    }
}

# clk: four columns of four regions, each region one chain
set chains {}
set columns [split_even [lmap item [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst {*}[center $inst]}]] {lindex $item 0}] 4]
foreach column $columns {
    set sorted [lmap item [lsort -integer -index 2 [lmap inst $column {list $inst {*}[center $inst]}]] {lindex $item 0}]
    foreach region [split_even $sorted [expr {$clk_chains / 4}]] {
        lappend chains [route_order $region]
    }
}
lappend chains [route_order [dict get $domains reg_clk]]

set report [open $::env(REPORTS)/4_scan_chains.txt w]
set order [open $::env(OUT_DIR)/4_scan_chains.txt w]
puts $report "# Generated by flow/scripts/scan_stitch.tcl: SDFHx1 inverts at each stage"
puts $report [format "%-6s %-8s %7s %-8s %s" chain clock flops inverts "first ... last"]
puts $order "# Generated by flow/scripts/scan_stitch.tcl: chain, then its flops from scan_in to scan_out"
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set flops [stitch $chain [lindex $chains $chain]]
    set clock [expr {$chain < $clk_chains ? "clk" : "reg_clk"}]
    set count [llength $flops]
    puts $report [format "%-6d %-8s %7d %-8s %s ... %s" $chain $clock $count [expr {$count % 2 ? "yes" : "no"}] \
        [plain_name [[lindex $flops 0] getName]] [plain_name [[lindex $flops end] getName]]]
    puts $order "chain $chain $clock $count"
    foreach inst $flops { puts $order "  [$inst getName]" }
}
close $report
close $order
puts [exec cat $::env(REPORTS)/4_scan_chains.txt]
