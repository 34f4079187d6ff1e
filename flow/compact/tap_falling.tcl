# Clock and reset of the falling-edge TAP registers

source flow/kit.tcl
read_db $build/gme_long_nets.odb
set ::clock_tree_built 1
read_constraints constraints/gme_func.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Find the inverter on tck
# Synthesis clocks the falling-edge TAP registers from one strength-1 inverter on tck, which the tree stage places
# with the tdo registers at the pin. The instruction, BIST control and test-mode registers lie about 170 um away in
# the TAP region, so that inverter drove 9 clock pins against a fanout limit of 8, at 229 ps of slew at the typical
# corner against 150 ps. A strength-4 inverter beside the first takes those registers over.
set tck [$block findNet tck]
set inverter ""
foreach iterm [$tck getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        if {$inverter ne ""} {
            error "tap_falling: more than one inverter on tck"
        }
        set inverter $inst
    }
}
if {$inverter eq ""} {
    error "tap_falling: no inverter on tck"
}
set falling [[$inverter findITerm Y] getNet]
lassign [$inverter getLocation] inverter_x inverter_y

# Pick the registers away from the pin
set far {}
foreach iterm [$falling getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {abs($x - $inverter_x) + abs($y - $inverter_y) > 50 * $dbu} {
        lappend far $iterm
    }
}
if {[llength $far] == 0} {
    error "tap_falling: no falling-edge register away from [$inverter getName]"
}
puts "tap_falling: [$inverter getName] drives [expr {[llength [$falling getITerms]] - 1}] pins on [$falling getName],\
    [llength $far] of them more than 50 um away"

# Add the second inverter beside the first
remove_fillers
global_route -start_incremental
set changed [list $tck $falling]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set second [odb::dbInst_create $block $inverter_master tap_falling_clock_inverter]
set second_net [odb::dbNet_create $block tap_falling_clock]
$second_net setSigType CLOCK
[$second findITerm A] connect $tck
[$second findITerm Y] connect $second_net
foreach iterm $far {
    $iterm disconnect
    $iterm connect $second_net
    puts "tap_falling: [[$iterm getInst] getName] clocked from [$second_net getName]"
}
$second setLocation $inverter_x $inverter_y
$second setPlacementStatus PLACED
lappend changed $second_net

# Reset the same registers from the trst_n pin
# Their recovery at the falling edge leaves 2.5 ns of the period after the input budget. Behind the three levels of
# the TAP's reset tree, and with the sharper clock of the new inverter, it missed by 0.102 ns, so a strength-8 buffer
# by the pin drives their reset pins alone.
set trst [$block findNet trst_n]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_8]
set reset_buffer [odb::dbInst_create $block $buffer_master tap_falling_reset_buffer]
set reset_net [odb::dbNet_create $block tap_falling_reset_n]
[$reset_buffer findITerm A] connect $trst
[$reset_buffer findITerm X] connect $reset_net
lappend changed $trst $reset_net
foreach iterm $far {
    set reset [[$iterm getInst] findITerm RESET_B]
    if {$reset eq "NULL"} {
        error "tap_falling: [[$iterm getInst] getName] has no RESET_B"
    }
    lappend changed [$reset getNet]
    $reset disconnect
    $reset connect $reset_net
}
$reset_buffer setLocation $inverter_x $inverter_y
$reset_buffer setPlacementStatus PLACED
detailed_placement
check_placement -verbose

# Route the changed nets again
foreach net [lsort -unique $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/tap_falling_drc.rpt -droute_end_iter 64 -verbose 1

# Fill and check
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_antennas -report_file $build/reports/tap_falling_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/gme_tap_falling.odb
puts "tap_falling: wrote $build/gme_tap_falling.odb"

# Report the result on fresh parasitics
extract_by_corner $build/gme_tap_falling_end.spef
puts "tap_falling: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
foreach net [list $falling $second_net $reset_net] {
    foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
        puts [format "tap_falling: %s on %s, slew %s ns" [get_full_name $pin] [$net getName] \
            [get_property $pin slew_max]]
    }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
