# Netlist from a database

set database $::env(DATABASE)
set netlist $::env(NETLIST)
puts "write_netlist: reading $database"
read_db $database

# Leave out cells without signal pins
# Fill, decap and tap cells have no logic, and the simulation models do not cover them.
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name in $physical} {
        continue
    }
    set signal_pins [lmap mterm [$master getMTerms] {
        expr {[$mterm getSigType] in {SIGNAL CLOCK} ? 1 : [continue]}
    }]
    if {[$master isFiller] || [llength $signal_pins] == 0} {
        lappend physical $name
    }
}
puts "write_netlist: leaving out [llength $physical] masters: [lsort $physical]"

write_verilog -remove_cells $physical $netlist
puts "write_netlist: wrote $netlist"
