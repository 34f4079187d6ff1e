# Last timing and electrical fixes on the routed database, routed incrementally
# The ECO stage routes every signal net again, which moves every wire. This stage times the ECO's database on its
# extracted parasitics, repairs what still misses, and reroutes only the nets on cells that were added, removed,
# resized or moved or whose pins changed nets, so that the rest of the wiring, and the timing read from it, stays.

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

# Estimate on placement, then read the ECO's extraction at each corner over the estimate
# Extracted nets keep their SPEF parasitics, and the resizer estimates the nets that it changes from placement, not
# from wire-load models. Estimates on global routes stopped repair_design here (RSZ-0074, a route that reached one
# pin of two), and an incremental global route stopped repair_timing (GRT-0703). The ECO stage extracts after
# writing its database, since extraction in a session drops the router's patches.
remove_fillers
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/gme_eco_end_$corner.spef
}
puts "eco_fix: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Note every cell's master, place and the net on each of its pins
# A pin swap or a buffer changes the nets on pins without moving a cell, so the nets count as part of the state.
proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isFiller]} {
            continue
        }
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
    }
    return $states
}
set before [cell_states $block]

# Repair on the extracted parasitics
# Setup is repaired by sizing and pin swaps only: buffers added here would need new wires through routed space.
set_max_fanout 8 [current_design]
repair_design_all 0

# Buffer each net that still breaks a slew or capacitance limit, at its driver
# repair_design judges a net by its own estimate from placement and left some routed nets over their limits, such
# as a single-strength AOI driving 132 fF of detoured wire (2.58 ns against 2.51). A strong buffer beside the
# driver takes the whole wire.
proc electrical_miss_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {![string match "*(VIOLATED)*" $line]} {
            continue
        }
        set pin [get_pins -quiet [lindex $line 0]]
        if {[llength $pin] != 1} {
            error "eco_fix: cannot read a pin from the violation line '$line'"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}
set buffered 0
dict for {name net} [electrical_miss_nets] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
        puts "eco_fix: net $name has no single driver pin, left alone"
        continue
    }
    set iterm [sta::sta_to_db_pin $driver]
    if {[[$iterm getNet] getSigType] eq "CLOCK"} {
        puts "eco_fix: clock net $name left to the tree"
        continue
    }
    set box [$iterm getBBox]
    set units [$block getDefUnits]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name eco_drive_$buffered
    incr buffered
}
puts "eco_fix: $buffered nets over slew or capacitance buffered at their drivers"
repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose

# Drop the wires of every net on a cell that is new, removed, resized or moved, or whose pins changed nets
set after [cell_states $block]
set touched {}
dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
        lappend touched $name
    }
}
set nets [dict create]
proc add_net {nets_var net} {
    upvar $nets_var nets
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
    }
}
set removed 0
dict for {name state} $before {
    if {![dict exists $after $name]} {
        incr removed
        foreach {pin net_name} [lindex $state end] {
            if {$net_name ne ""} {
                add_net nets [$block findNet $net_name]
            }
        }
    }
}
foreach name $touched {
    foreach iterm [[$block findInst $name] getITerms] {
        add_net nets [$iterm getNet]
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

# Route globally for new guides; the detailed router keeps the wires that stand and routes the dropped nets
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50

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
