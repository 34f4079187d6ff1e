# Final database of the compact derivative

source flow/kit.tcl
read_db $build/gme_tap_falling.odb
set block [ord::get_db_block]

# Check the routed layout once more
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Write the database, the DEF for the stream-out and the netlist
# The netlist leaves out fill, which has no function and no Liberty view.
write_db $build/gme_final.odb
write_def $build/gme_final.def
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        lappend fillers [[$inst getMaster] getName]
    }
}
write_verilog -remove_cells [lsort -unique $fillers] $build/gme_final.v
write_abstract_lef -bloat_occupied_layers $build/gme_final.lef
puts "final: wrote $build/gme_final.odb, .def, .v and .lef"
