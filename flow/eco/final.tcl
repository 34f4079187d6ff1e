# Final database of release 1.2

source flow/kit.tcl
set eco $::env(ECO_DIR)
read_db $eco/gme_eco_routed.odb
set block [ord::get_db_block]

# Check the routed layout once more
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF for the stream-out and the netlist without fill
write_db $eco/gme_eco_final.odb
write_def $eco/gme_eco_final.def
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $fillers] $eco/gme_eco_final.v
puts "eco_final: wrote $eco/gme_eco_final.odb, .def and .v"
