# Last timing and electrical fixes on the routed database, routed incrementally
# The ECO stage routes every signal net again, which moves every wire. This stage times the ECO's database on its
# extracted parasitics, repairs what still misses, and reroutes only the nets on cells that were added, removed,
# resized or moved or whose pins changed nets, so that the rest of the wiring, and the timing read from it, stays.
# It runs twice: the second pass judges the first pass's own final routes. The second pass runs again, up to three
# rounds in all (flow/eco_fix_rounds.sh), while a pin is over a slew or capacitance limit or setup or hold is missed
# on its own final routes, and the stage fails if a pin is still over a limit after the third.

source flow/kit.tcl
set input $::env(FIX_INPUT)
set output $::env(FIX_OUTPUT)
set last_pass [expr {$::env(FIX_LAST) == 1}]
read_db $build/$input.odb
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
    read_spef -corner $corner $build/${input}_end_$corner.spef
}
puts "eco_fix: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
lift_case_analysis {scan_mode 0 scan_en 0}
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_case_analysis {scan_mode 0 scan_en 0}

# Proc to report the pass's result, and to ask for another round of the last pass
# Fanout is reported but not judged here: the timer counts antenna diodes as loads, and sign-off sets them aside.
# A round of the last pass ends with exit code 2 when a pin is over a slew or capacitance limit and 3 when only
# setup or hold is missed, and flow/eco_fix_rounds.sh decides whether to run another.
proc report_final_electrical {last_pass} {
    puts "eco_fix: after"
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
    lift_case_analysis {scan_mode 0 scan_en 0}
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    set over [electrical_pins {slew 0.0 capacitance 0.0}]
    hold_case_analysis {scan_mode 0 scan_en 0}
    foreach entry $over {
        puts "eco_fix: over [lindex $entry 0] limit: [lindex $entry 1] [lindex $entry 3] against [lindex $entry 2]"
    }
    puts "eco_fix: [llength $over] pins over a slew or capacitance limit"
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    puts [format "eco_fix: setup %.3f ns, hold %.3f ns" [sta::time_sta_ui $setup] [sta::time_sta_ui $hold]]
    if {$last_pass && [llength $over]} {
        puts "eco_fix: [llength $over] pins over a slew or capacitance limit after this round"
        exit 2
    }
    if {$last_pass && ($setup < 0.0 || $hold < 0.0)} {
        puts "eco_fix: setup or hold missed after this round"
        exit 3
    }
}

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
# The last pass leaves out repair_design, which judges new nets on placement estimates and counts antenna diodes as
# fanout: in the last pass of the run of commit b6e0102 it split a net with diodes by a new single-strength buffer,
# whose routed net spanned 700 um and read 326 fF against 300.
set_max_fanout 8 [current_design]
if {!$last_pass} {
    repair_design_all func
}

# Buffer each net near a slew or capacitance limit, at its driver
# repair_design judges a net by its own estimate from placement and left some routed nets over their limits, such
# as a single-strength AOI driving 132 fF of detoured wire (2.58 ns against 2.51). A strong buffer beside the
# driver takes the whole wire. A net within 20% of its capacitance limit or 10% of its slew limit is buffered too:
# a single-strength buffer at 8 loads went from within its limit to 360 fF against 300 once its rerouted wire and
# three antenna diodes were added. Case analysis is lifted, so that nets that switch only in shift are judged.
proc electrical_pins {margins} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -max_count 1000000 -digits 4
    set text [sta::redirect_string_end]
    set pins {}
    set check ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)} $line match kind]} {
            set check $kind
            continue
        }
        if {![regexp {\((VIOLATED|MET)\)\s*$} $line]} {
            continue
        }
        if {$check eq "" || ![regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line match name limit value slack]} {
            error "eco_fix: cannot read the check line '$line'"
        }
        if {$slack < [dict get $margins $check] * $limit} {
            lappend pins [list $check $name $limit $value]
        }
    }
    if {$check eq ""} {
        error "eco_fix: the electrical report has no slew or capacitance section"
    }
    return $pins
}
proc electrical_nets {margins} {
    set nets [dict create]
    foreach entry [electrical_pins $margins] {
        set pin [get_pins -quiet [lindex $entry 1]]
        if {[llength $pin] != 1} {
            error "eco_fix: cannot find the pin [lindex $entry 1] of an electrical check"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] == 1} {
            dict set nets [get_full_name $net] $net
        }
    }
    return $nets
}
lift_case_analysis {scan_mode 0 scan_en 0}
set near_nets [electrical_nets {slew 0.1 capacitance 0.2}]
set buffered 0
dict for {name net} $near_nets {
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
    insert_buffer -net $net -buffer_cell sg13g2_buf_8 -location [list $x $y] -buffer_name ${output}_drive_$buffered
    incr buffered
}
hold_case_analysis {scan_mode 0 scan_en 0}
puts "eco_fix: [dict size $near_nets] nets near or over slew or capacitance, $buffered buffered at their drivers"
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

# Skip routing when nothing changed
if {[llength $touched] == 0 && $removed == 0} {
    write_db $build/$output.odb
    puts "eco_fix: nothing to reroute, wrote $build/$output.odb"
    extract_by_corner $build/${output}_end.spef
    report_final_electrical $last_pass
    exit
}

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
write_db $build/$output.odb
puts "eco_fix: wrote $build/$output.odb"

# Report the result on fresh parasitics
extract_by_corner $build/${output}_end.spef
report_final_electrical $last_pass
