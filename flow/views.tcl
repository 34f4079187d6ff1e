# Hand-off views of one mode at one corner

set ::env(CORNERS) $::env(CORNER)
source flow/kit.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
read_db $build/gme_final.odb
set ::clock_tree_built 1
read_constraints constraints/gme_$mode.sdc

# Extract parasitics with the kit's rules and the LEF's via resistances
# The rules hold one process corner, so each corner's SPEF is the same extraction with its capacitance unit scaled.
set_kit_rc
extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
write_spef $build/gme_views_$corner.spef
scale_spef $build/gme_views_$corner.spef $corner $views/gme_$corner.spef
read_spef $views/gme_$corner.spef

# Write the constraints as resolved on the layout
write_sdc $views/gme_${mode}_$corner.sdc

# Write the timing model
write_timing_model -library_name gme_${mode}_$corner -cell_name gme $views/gme_${mode}_$corner.lib
puts "views: wrote $mode at $corner to $views"
