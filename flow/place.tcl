# Global placement

source flow/kit.tcl
read_db $build/gme_pdn.odb
read_constraints constraints/gme_func.sdc

# Set wire parasitics and routing layers
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Keep the TAP in the south-west corner beside its pins
# The falling-edge TDO registers are clocked from the root of the tck tree, and trst_n reaches them against a budget
# counted from the tree's mean arrival, so that tree must stay short. Left free, the placer pulls the BIST status
# registers towards the macros and spreads the tree over the die. The region lies west of the south bank row and
# under the memory stack.
set block [ord::get_db_block]
set tap_east 1e12
set tap_north 1e12
foreach inst [$block getInsts] {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[string match u_memories.u_field1_bank0.* $name] && [[$inst getMaster] isBlock]} {
        set tap_east [expr {[$box xMin] - round(10.0 * [$block getDefUnits])}]
    } elseif {[regexp {u_memories\.u_(candidate|histogram)} $name] && [[$inst getMaster] isBlock]} {
        set tap_north [expr {min($tap_north, [$box yMin])}]
    }
}
set tap_region [odb::dbRegion_create $block tap]
odb::dbBox_create $tap_region 0 0 $tap_east $tap_north
set tap_group [odb::dbGroup_create $tap_region tap]
set tap_registers 0
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [clock_root $clock] eq "tck"} {
        $tap_group addInst $inst
        incr tap_registers
    }
}
puts [format "place: %d TAP registers kept in %.0f x %.0f um" $tap_registers \
    [expr {$tap_east / double([$block getDefUnits])}] [expr {$tap_north / double([$block getDefUnits])}]]

# Place timing-driven
# Cells keep a site of padding on each side, which leaves room for the router's pin access.
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2}

# Keep trst_n out of the placer's own buffering
# The resizer inside timing-driven placement stops with RSZ-2008 (wire step options empty) on a fanout buffer that it
# gives this net. All the net's loads lie in the TAP region, and repair_design buffers it after placement.
set_dont_touch [get_nets trst_n]
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1
unset_dont_touch [get_nets trst_n]

# Drop the TAP region once placed
# The detailed placer crashes on a group with cell padding, and the registers stay near where the region put them.
odb::dbGroup_destroy $tap_group
odb::dbRegion_destroy $tap_region
clear_nwell_rows place
estimate_parasitics -placement

# Repair slew, capacitance and fanout
repair_design_all func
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

# Take out the rebuffer chains and repair again by sizing
remove_rebuffers place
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
