# Scan flop swap: every DFFHQN becomes SDFHx1 of the same Vt, with SE on
# scan_en. Both cells have only QN and capture D alike, so the logic keeps its
# polarity. SI takes the flop's own QN until the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL"} {
    error "no scan_en port"
}
set scan_enable [$scan_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_port connect $scan_enable
}

set scan_count 0
foreach inst [$block getInsts] {
    set old_master [$inst getMaster]
    if {![regexp {^DFFHQNx\d+_ASAP7_75t_(R|L|SL)$} [$old_master getName] -> vt]} continue
    set new_master [$db findMaster SDFHx1_ASAP7_75t_$vt]

    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $new_master $name]

    if {[dict get $nets QN] eq "NULL"} {
        dict set nets QN [odb::dbNet_create $block ${name}_qn]
    }
    foreach pin {CLK D QN} {
        if {[dict get $nets $pin] ne "NULL"} {
            [$scan findITerm $pin] connect [dict get $nets $pin]
        }
    }
    [$scan findITerm SE] connect $scan_enable
    [$scan findITerm SI] connect [dict get $nets QN]
    incr scan_count
}
puts "Scan flops swapped: $scan_count"

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "$left flops have no scan twin"
}
