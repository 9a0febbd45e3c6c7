# Routed length by layer and extracted totals of every signal net
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/8_drt.odb"}]
set tech_path [expr {[info exists ::env(CHECK_TECH)] ? $::env(CHECK_TECH) : "build/flow/tech/tech.tcl"}]
set out_dir [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks/correlation"}]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

foreach path [list $odb_path $tech_path] {
    if {![file exists $path]} {
        puts "rc_fit: $path does not exist"
        exit 1
    }
}
source $tech_path
if {![file exists $rc_rules]} {
    puts "rc_fit: extraction rules $rc_rules do not exist"
    exit 1
}
file mkdir $out_dir
read_db $odb_path
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

# Wire lengths are taken before extraction, which drops the router's patches.
set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7}
set lengths {}
set wired 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set count {}
    foreach name [concat $layers $vias] {
        dict set count $name 0
    }
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        set from [$path cget -point]
        while {[$iterator getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set to [$path_shape cget -point]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set cut [[$via getBottomLayer] getUpperLayer]
                if {$cut ne "NULL" && [dict exists $count [$cut getName]]} { dict incr count [$cut getName] }
            } elseif {[$shape isSegment]} {
                set layer [[$path_shape cget -layer] getName]
                set run [expr {abs([$to getX] - [$from getX]) + abs([$to getY] - [$from getY])}]
                if {[dict exists $count $layer]} {
                    dict set count $layer [expr {[dict get $count $layer] + $run}]
                }
            }
            set from $to
        }
    }
    dict set lengths [$net getName] [list [$net getSigType] $count]
    incr wired
}
if {!$wired} {
    puts "rc_fit: $odb_path has no routed signal nets"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rc_rules
write_spef $out_dir/extracted.spef

# One line a net: lengths in um, via counts, capacitance in fF (coupling
# included) and resistance in ohm
set table [open $out_dir/rc_nets.txt w]
puts $table "# net type [join [lmap name $layers {string cat $name _um}]] $vias cap_ff res_ohm"
set extracted 0
dict for {name item} $lengths {
    lassign $item type count
    set net [$block findNet $name]
    set cap [expr {[$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
    set res [$net getTotalResistance]
    if {$cap > 0} { incr extracted }
    set row [list [string map {" " _} $name] $type]
    foreach layer $layers { lappend row [format %.3f [expr {double([dict get $count $layer]) / $dbu_per_um}]] }
    foreach via $vias { lappend row [dict get $count $via] }
    lappend row [format %.5g $cap] [format %.5g $res]
    puts $table [join $row " "]
}
close $table
puts "rc_fit: $wired routed nets, $extracted with extracted capacitance"
if {!$extracted} {
    puts "rc_fit: extraction gave no capacitance"
    exit 1
}
