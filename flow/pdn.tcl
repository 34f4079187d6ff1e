# Power grid

source flow/kit.tcl
read_db $build/gme_scan.odb
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Connect cell and macro supplies
# The macros' array supply VDDARRAY! shares VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
# Metal1 rails join the vertical TopMetal1 straps directly, and horizontal Metal5 straps share current between them.
# The Metal5 straps lie midway between two rails, because a strap over a rail blocks that rail's via stacks and
# pdngen then fails to repair the channel (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 45.36 -offset 13.23
add_pdn_stripe -grid core -layer TopMetal1 -width $topmetal_width -pitch $topmetal_pitch -offset $topmetal_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Build the macro grid
# The macros' supply pins run upright on Metal4, so Metal5 straps cross them at a pitch that reaches both the
# periphery supply VDD! and the array supply VDDARRAY!.
define_pdn_grid -name memories -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 -width 2.2 -pitch 20.0 -offset 5.0
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# Add six TopMetal1 taps to each rail
# Each rail takes three of its straps, near a sixth, a half and five sixths of the width, and gets a tap on each at
# the north and the south edge.
set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set tap_length [expr {round(10.0 * $dbu)}]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire getTechLayer] eq $tech_layer && [$wire getDY] > [$wire getDX]} {
                lappend straps [list [$wire xMin] [$wire xMax] [$wire yMin] [$wire yMax]]
            }
        }
    }
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    foreach fraction {0.1667 0.5 0.8333} {
        set target [expr {$die_width * $fraction}]
        set best [lindex [lsort -real -index 0 [lmap strap $straps {
            list [expr {abs(([lindex $strap 0] + [lindex $strap 1]) / 2.0 - $target)}] {*}$strap
        }]] 0]
        lassign $best distance x1 x2 y1 y2
        foreach {tap_y1 tap_y2} [list $y1 [expr {$y1 + $tap_length}] [expr {$y2 - $tap_length}] $y2] {
            set pin [odb::dbBPin_create $bterm]
            odb::dbBox_create $pin $tech_layer $x1 $tap_y1 $x2 $tap_y2
            $pin setPlacementStatus FIRM
        }
    }
    puts "pdn: [llength $straps] TopMetal1 straps on $net_name, [llength [$bterm getBPins]] taps"
}

# Check that every supply pin reaches the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/gme_pdn.odb
puts "pdn: wrote $build/gme_pdn.odb"
