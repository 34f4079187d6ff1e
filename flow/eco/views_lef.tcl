# Abstract LEF of the block

set database $::env(VIEWS_DB)
set views $::env(VIEWS_DIR)
set reports $::env(VIEWS_REPORTS)
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]

proc microns {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# Proc to give a pin's LEF use
# The database also knows reset, scan and tie-off nets, which LEF has no word for.
proc lef_use {type} {
    return [expr {$type in {SIGNAL ANALOG POWER GROUND CLOCK} ? $type : "SIGNAL"}]
}

proc rect_line {box} {
    return "RECT [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] ;"
}

# Proc to note the routing layers that a via joins
proc note_via {via} {
    global occupied
    foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set occupied [$layer getName] 1
    }
}

# Collect the routing layers that the block occupies
# Supply and signal wires, block pins and every used master's pins and obstructions count. A layer that the block
# occupies is obstructed over the whole die, so the chip cannot route across the block on it.
set occupied {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set occupied [[$box getTechLayer] getName] 1
            } elseif {[$box getTechVia] ne "NULL"} {
                note_via [$box getTechVia]
            } else {
                note_via [$box getBlockVia]
            }
        }
    }
}
set path_iterator [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                dict set occupied [[$shape getTechLayer] getName] 1
            } elseif {[$shape getTechVia] ne "NULL"} {
                note_via [$shape getTechVia]
            } else {
                note_via [$shape getVia]
            }
        }
    }
}
set masters {}
foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
            dict set occupied [$layer getName] 1
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict set occupied [[$box getTechLayer] getName] 1
        }
    }
}

# Stop on a shape on the chip's layer
set chip_layers {TopMetal2}
foreach layer $chip_layers {
    if {[dict exists $occupied $layer]} {
        error "views: the block has shapes on $layer, which the specification leaves to the chip"
    }
}

# Order the occupied layers from the bottom up
set obstructed {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [dict exists $occupied [$layer getName]]} {
        lappend obstructed [$layer getName]
    }
}
puts "views: block occupies [join $obstructed {, }]"

# Sort the block pins into signals and supplies
set signals {}
set supplies {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [list [$bterm getName] $bterm]
    } else {
        lappend signals [list [$bterm getName] $bterm]
    }
}
set signals [lsort -dictionary -index 0 $signals]
set supplies [lsort -index 0 $supplies]

# Proc to cut boxes out of a rectangle
# The rectangle is split into bands at every box edge, and each band keeps the spans that no box covers.
proc rectangle_without {x1 y1 x2 y2 holes} {
    set ys [list $y1 $y2]
    foreach hole $holes {
        lassign $hole hx1 hy1 hx2 hy2
        lappend ys [expr {max($y1, min($y2, $hy1))}] [expr {max($y1, min($y2, $hy2))}]
    }
    set ys [lsort -integer -unique $ys]
    set pieces {}
    foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
        set spans {}
        foreach hole $holes {
            lassign $hole hx1 hy1 hx2 hy2
            if {$hy1 <= $bottom && $hy2 >= $top && $hx2 > $x1 && $hx1 < $x2} {
                lappend spans [list [expr {max($x1, $hx1)}] [expr {min($x2, $hx2)}]]
            }
        }
        set x $x1
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span start end
            if {$start > $x} {
                lappend pieces [list $x $bottom $start $top]
            }
            set x [expr {max($x, $end)}]
        }
        if {$x < $x2} {
            lappend pieces [list $x $bottom $x2 $top]
        }
    }
    return $pieces
}

# Collect the supply taps by layer
set taps {}
foreach entry $supplies {
    foreach bpin [[lindex $entry 1] getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend taps [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# Collect each signal pin's net for the antenna figures
# Every routing and cut shape of the pin's net goes out by layer, with the pin's own shapes and the via shapes
# placed at their points, and so does each cell pin on the net. The area figures come from lef_antenna.py, which
# merges the shapes of each layer and reads the cells' gate and diffusion areas from the kit LEF.
file mkdir $reports
set shapes_path $reports/gme_lef_antenna_shapes.txt
set shapes [open $shapes_path w]
foreach entry $signals {
    lassign $entry name bterm
    puts $shapes "pin $name [$bterm getIoType]"
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $shapes "shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach iterm [$net getITerms] {
        puts $shapes "cell [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $path_iterator begin $wire
    while {[$path_iterator getNextPath $path]} {
        while {[$path_iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {![$shape isVia]} {
                puts $shapes "shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
                continue
            }
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set point [odb::dbWirePathShape_point_get $path_shape]
            foreach box [$via getBoxes] {
                puts $shapes "shape [[$box getTechLayer] getName] [expr {[$point x] + [$box xMin]}]\
                    [expr {[$point y] + [$box yMin]}] [expr {[$point x] + [$box xMax]}] [expr {[$point y] + [$box yMax]}]"
            }
        }
    }
}
close $shapes

# Work out the figures
set layer_types {}
foreach layer [$tech getLayers] {
    lappend layer_types [$layer getName]:[$layer getType]
}
set figures_path $reports/gme_lef_antenna.txt
source flow/eco/views_kit.tcl
set lef_options [list --lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef]
foreach master $macro_masters {
    lappend lef_options --lef $sram_dir/lef/$master.lef
}
exec python3 flow/eco/lef_antenna.py --shapes $shapes_path --units $dbu --layers [join $layer_types ,] \
    {*}$lef_options --output $figures_path >@ stdout 2>@ stderr
set antenna {}
set file [open $figures_path]
while {[gets $file line] >= 0} {
    lassign [split $line \t] name statement
    dict lappend antenna $name $statement
}
close $file

# Write the header and outline
set lef_path $views/gme.lef
set lef [open $lef_path w]
puts $lef "# Abstract of the block gme, generated by flow/eco/views_lef.tcl from [file tail $database]"
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO [$block getName]"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN [$block getName] 0 0 ;"
puts $lef "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;"
puts $lef "  SYMMETRY X Y ;"

# Write the signal pins
foreach entry $signals {
    lassign $entry name bterm
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION [$bterm getIoType] ;"
    puts $lef "    USE [lef_use [$bterm getSigType]] ;"
    if {![dict exists $antenna $name]} {
        error "views: no antenna figures for pin $name"
    }
    foreach statement [dict get $antenna $name] {
        puts $lef "    $statement"
    }
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [rect_line $box]"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

# Write the supply pins, one port a tap
foreach entry $supplies {
    lassign $entry name bterm
    puts $lef "  PIN $name"
    puts $lef "    DIRECTION INOUT ;"
    puts $lef "    USE [$bterm getSigType] ;"
    foreach bpin [$bterm getBPins] {
        puts $lef "    PORT"
        foreach box [$bpin getBoxes] {
            puts $lef "      LAYER [[$box getTechLayer] getName] ;"
            puts $lef "        [rect_line $box]"
        }
        puts $lef "    END"
    }
    puts $lef "  END $name"
}

# Obstruct every occupied layer over the die
# The supply taps stay open on their own layer, so that the chip's vias from TopMetal2 land on the pin alone and
# never on the block's obstruction. Signal pins are reached across the edge and stay under the obstruction, as in
# OpenROAD's own abstracts.
puts $lef "  OBS"
set pieces_written 0
foreach layer $obstructed {
    set holes [expr {[dict exists $taps $layer] ? [dict get $taps $layer] : {}}]
    puts $lef "    LAYER $layer ;"
    foreach piece [rectangle_without [$die xMin] [$die yMin] [$die xMax] [$die yMax] $holes] {
        lassign $piece x1 y1 x2 y2
        puts $lef "      RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
        incr pieces_written
    }
}
puts $lef "  END"
puts $lef "END [$block getName]"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "views: wrote $lef_path, [llength $signals] signal pins with antenna figures, [llength $supplies] supply pins\
    with [llength [concat {*}[dict values $taps]]] taps, $pieces_written obstruction rectangles"
