# Scan clock distribution and shift-mode hold

source flow/kit.tcl
read_db $build/gme_tree.odb
set ::clock_tree_built 1
read_constraints constraints/gme_shift.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Proc to give an instance's or port's centre in microns
proc centre_of {box} {
    global dbu
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Find the clock muxes and the free bands around the memory stack
set core_mux [$block findInst u_core_clock_mux.u_cell]
set fabric_mux [$block findInst u_fabric_clock_mux.u_cell]
set port [centre_of [[$block findBTerm test_clk] getBBox]]
set south_rows 0.0
set stack_bottom 1e9
set stack_west 1e9
set stack_east 0.0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[string match *field1_bank* [$inst getName]]} {
        set south_rows [expr {max($south_rows, [$box yMax] / double($dbu))}]
    } elseif {[regexp {histogram|candidate} [$inst getName]]} {
        set stack_bottom [expr {min($stack_bottom, [$box yMin] / double($dbu))}]
        set stack_west [expr {min($stack_west, [$box xMin] / double($dbu))}]
        set stack_east [expr {max($stack_east, [$box xMax] / double($dbu))}]
    }
}
set band_y [expr {($south_rows + $stack_bottom) / 2.0}]
set strip_x [expr {$stack_west / 2.0}]
puts [format "scan clock: band at y %.0f um, west strip at x %.0f um" $band_y $strip_x]

# Proc to give the path of corners from the test_clk pin to a clock mux
# The path runs north of the south bank row, and then up the west strip or the corridor east of the memory stack,
# because no signal crosses a macro.
proc path_to {point} {
    global port band_y strip_x stack_east
    lassign $point x y
    set start [list [lindex $port 0] $band_y]
    if {$x < $stack_east} {
        return [list $port $start [list $strip_x $band_y] [list $strip_x $y] $point]
    }
    return [list $port $start [list $x $band_y] $point]
}

# Buffer the test_clk port
insert_buffer -buffer_cell sg13g2_buf_16 -net [get_nets test_clk] -location $port -buffer_name scan_clock_port

# Run repeaters to both clock muxes
# At 250 um the shift clock took 3.368 ns to the latest register, over the 3.0 ns target; 500 um halves the stages.
set core_point [centre_of [$core_mux getBBox]]
set fabric_point [centre_of [$fabric_mux getBBox]]
set core_repeaters [add_repeaters u_core_clock_mux.u_cell/A1 [path_to $core_point] 500.0 scan_clock_core]
set fabric_repeaters [add_repeaters u_fabric_clock_mux.u_cell/A1 [path_to $fabric_point] 500.0 scan_clock_fabric]
puts "scan clock: $core_repeaters repeaters to the core mux, $fabric_repeaters to the fabric mux"

# Proc to give the mean and the largest latency of a list of registers
proc latency_of {registers} {
    set sum 0.0
    set largest 0.0
    foreach register $registers {
        set latency [slow_latency $register/CLK]
        set sum [expr {$sum + $latency}]
        set largest [expr {max($largest, $latency)}]
    }
    return [list [expr {$sum / [llength $registers]}] $largest]
}

# Collect the registers of each tree
set trees [dict create]
foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL"} {
        set root [clock_root $clock]
        if {$root in {u_core_clock_mux.u_cell u_fabric_clock_mux.u_cell}} {
            dict lappend trees $root [$inst getName]
        }
    }
}

# Delay the fabric branch to the core tree's mean latency
# Shift and capture run both trees on test_clk, so capture between the core and the fabric needs their arrivals
# close. The fabric tree is the shorter one, and delay ahead of its mux serves every fabric register at once.
set_propagated_clock [all_clocks]
set delays 0
for {set round 0} {$round < 10} {incr round} {
    estimate_parasitics -placement
    lassign [latency_of [dict get $trees u_core_clock_mux.u_cell]] core_mean core_largest
    lassign [latency_of [dict get $trees u_fabric_clock_mux.u_cell]] fabric_mean fabric_largest
    set gap [expr {$core_mean - $fabric_mean}]
    puts [format "scan clock: round %d, core mean %.3f ns, fabric mean %.3f ns" $round $core_mean $fabric_mean]
    if {$gap < 0.1} {
        break
    }
    set cell [expr {$gap > 0.6 ? "sg13g2_dlygate4sd3_1" : $gap > 0.25 ? "sg13g2_dlygate4sd1_1" : "sg13g2_buf_4"}]
    set load [get_pins u_fabric_clock_mux.u_cell/A1]
    insert_buffer -buffer_cell $cell -net [get_nets -of_objects $load] -load_pins $load \
        -location $fabric_point -buffer_name scan_clock_delay_$delays
    incr delays
}
puts [format "scan clock: %d delay cells, largest latency core %.3f ns, fabric %.3f ns" $delays $core_largest \
    $fabric_largest]

# Set port budgets from the tree
read_constraints constraints/gme_shift.sdc
estimate_parasitics -placement

# Repair hold in shift and capture at both corners with margin
repair_timing -hold -hold_margin 0.05
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report
report_design_area
report_worst_slack -max
report_tns -max
report_worst_slack -min

write_db $build/gme_cts.odb
puts "scan clock: wrote $build/gme_cts.odb"
