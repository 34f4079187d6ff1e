# Rotated macro for the floorplan check

read_db build/flow/gme_stitch.odb

# Turn the first macro by 90 degrees
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        $inst setPlacementStatus FIRM
        puts "rotate_macro: [$inst getName] turned to R90"
        break
    }
}
write_db build/flow/check/rotated.odb
