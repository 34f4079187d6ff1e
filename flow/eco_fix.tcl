# Last timing and electrical fixes on the routed database, routed incrementally
# The ECO stage routes every signal net again, which moves every wire. This stage times the ECO's database on its
# extracted parasitics, repairs what still misses, and reroutes only the nets whose cells were added, resized or
# moved, so that the rest of the wiring, and with it the timing that was read, stays as it is.

source flow/kit.tcl
read_db $build/gme_eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/gme_func.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc

# Route globally, estimate on the global routes, then read the ECO's extraction at each corner over the estimate
# Extracted nets keep their SPEF parasitics; the resizer estimates the nets that it changes on global routes, not
# on wire-load models. The ECO stage extracts after writing its database, since extraction in a session drops the
# router's patches.
remove_fillers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50
estimate_parasitics -global_routing
foreach corner $corners {
    read_spef -corner $corner $build/gme_eco_end_$corner.spef
}
puts "eco_fix: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell's master and place
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}
set before [cell_states $block]

# Repair on the extracted parasitics, with changed nets on their global routes
# Setup is repaired by sizing and pin swaps only: buffers added here would need new wires through routed space.
global_route -start_incremental
set_max_fanout 8 [current_design]
repair_design_all 0
repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Drop the wires of every net on a cell that is new, resized or moved
set after [cell_states $block]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend touched $name
    }
}
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
    }
}
set nets [dict create]
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
set dropped 0
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr dropped
    }
}
puts "eco_fix: [llength $touched] cells new, resized or moved, $removed removed, wires of $dropped nets dropped"
global_route -end_incremental

# Route the dropped nets, fill and check antennas
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
detailed_route -output_drc $build/reports/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fillers
global_connect
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $build/reports/eco_fix_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $build/reports/eco_fix_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/gme_fix.odb
puts "eco_fix: wrote $build/gme_fix.odb"

# Report the result on fresh parasitics
extract_by_corner $build/gme_fix_end.spef
puts "eco_fix: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
