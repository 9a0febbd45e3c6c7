# Logic netlist of a database for simulation, without taps, fill or decap
set odb_path $::env(CHECK_ODB)
set netlist $::env(CHECK_NETLIST)
if {![file readable $odb_path]} {
    puts stderr "write_netlist: cannot read $odb_path"
    exit 1
}
read_db $odb_path
set physical {}
foreach master [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {$inst getMaster}]] {
    set signals [lmap mterm [$master getMTerms] {expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]
    if {![llength $signals]} { lappend physical [$master getName] }
}
write_verilog -remove_cells $physical $netlist
puts "wrote $netlist without [join $physical {, }]"
