# Macro past the die edge for the floorplan check

read_db build/flow/gme_stitch.odb
set block [ord::get_db_block]

# Move the easternmost macro 0.42 um past the east die edge
# This is how far place_macro's track snapping once pushed the east bank row.
set east ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && ($east eq "" || [[$inst getBBox] xMax] > [[$east getBBox] xMax])} {
        set east $inst
    }
}
set shift [expr {[[$block getDieArea] xMax] - [[$east getBBox] xMax] + round(0.42 * [$block getDefUnits])}]
$east setPlacementStatus PLACED
$east setLocation [expr {[[$east getBBox] xMin] + $shift}] [[$east getBBox] yMin]
$east setPlacementStatus FIRM
puts "shift_macro: [$east getName] moved to an east edge of [expr {[[$east getBBox] xMax] / double([$block getDefUnits])}] um"
write_db build/flow/check/shifted.odb
