# Global placement

source flow/kit.tcl
read_db $build/gme_pdn.odb
read_constraints constraints/gme_func.sdc

# Set wire parasitics and routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $platform_dir/setRC.tcl
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Place timing-driven
# Cells keep a site of padding on each side, which leaves room for the router's pin access.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design
repair_tie_fanout -separation 2.0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 2.0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tiehi] -filter "direction == output"]

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Repair setup at the slow corner
# Deep fanout trees of single-strength buffers behind control registers cost up to 3 ns before this step.
repair_timing -setup

# Take out the rebuffer chains
# repair_timing strings single-strength rebuffer cells along side paths and then stops on them, so they go again.
set rebuffers {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match rebuffer* [$inst getName]]} {
        lappend rebuffers [$inst getName]
    }
}
puts "place: removing [llength $rebuffers] rebuffer cells"
if {[llength $rebuffers]} {
    remove_buffers {*}$rebuffers
}
estimate_parasitics -placement
repair_timing -setup -skip_buffering
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Check every supply pin on the grid
check_power_grid -net VDD
check_power_grid -net VSS

# Report
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/gme_place.odb
puts "place: wrote $build/gme_place.odb"
