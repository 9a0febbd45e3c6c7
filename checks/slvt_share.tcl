# SLVT share of the standard cells and the utilization of a database
set odb_path [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "build/flow/final.odb"}]
set report_path [expr {[info exists ::env(CHECK_REPORT)] ? $::env(CHECK_REPORT) : ""}]
set slvt_limit 32.0

if {![file exists $odb_path]} {
    puts "slvt_share: $odb_path does not exist"
    exit 1
}
read_db $odb_path
set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]

proc area {box} {
    return [expr {double([$box dx]) * [$box dy] / $::dbu_per_um / $::dbu_per_um}]
}

# Fill, taps and decap (spacer and well-tap classes) are not counted.
set cells 0
set by_vt [dict create R 0 L 0 SL 0 other 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu_per_um / $dbu_per_um}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $size}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + $size}]
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} { set vt other }
    dict incr by_vt $vt
}
if {!$cells} {
    puts "slvt_share: $odb_path has no standard cells"
    exit 1
}

# The keep-out is the hard placement blockage inside the core.
set core [$block getCoreArea]
set keepout_area 0.0
set keepouts {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set x0 [expr {max([$box xMin], [$core xMin])}]
    set y0 [expr {max([$box yMin], [$core yMin])}]
    set x1 [expr {min([$box xMax], [$core xMax])}]
    set y1 [expr {min([$box yMax], [$core yMax])}]
    if {$x1 <= $x0 || $y1 <= $y0} continue
    set keepout_area [expr {$keepout_area + double($x1 - $x0) * ($y1 - $y0) / $dbu_per_um / $dbu_per_um}]
    lappend keepouts [format "%.2f x %.2f um" [expr {double($x1 - $x0) / $dbu_per_um}] \
        [expr {double($y1 - $y0) / $dbu_per_um}]]
}
if {![llength $keepouts]} {
    puts "slvt_share: no placement blockage in the core of $odb_path"
    exit 1
}
set core_area [expr {[area $core] - $keepout_area}]
set slvt [dict get $by_vt SL]
set share [expr {100.0 * $slvt / $cells}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

set lines [list "SLVT share and utilization of $odb_path" \
    [format "standard cells  %d (fill, tap and decap excluded)" $cells] \
    [format "RVT / LVT / SLVT  %d / %d / %d, other %d" [dict get $by_vt R] [dict get $by_vt L] $slvt \
        [dict get $by_vt other]] \
    [format "SLVT share      %.1f %% (limit %.0f %%)" $share $slvt_limit] \
    [format "cell area       %.1f um2" $cell_area] \
    [format "macro area      %.1f um2" $macro_area] \
    [format "free core area  %.1f um2 (core less keep-out %s)" $core_area [join $keepouts ", "]] \
    [format "utilization     %.1f %%" $utilization] \
    "SLVT share: [expr {$share <= $slvt_limit ? "pass" : "FAIL"}]"]
puts [join $lines \n]
if {$report_path ne ""} {
    set handle [open $report_path w]
    puts $handle [join $lines \n]
    close $handle
}
if {$share > $slvt_limit || [dict get $by_vt other]} {
    if {[dict get $by_vt other]} { puts "slvt_share: cells of no known threshold voltage" }
    exit 1
}
