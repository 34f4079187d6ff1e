# Floorplan

source flow/kit.tcl
read_kit_lefs
read_verilog $build/gme_synth.v
link_design gme
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Remove the mapper's buffers
remove_buffers

# Sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Size the core for 56% at 1.4:1
# Scan replacement and placement repair add about 26% to the synthesized cell area (14% and 12% on the first run).
set utilization 0.56
set aspect 1.4
set cell_growth $::env(CELL_GROWTH)
set row_height 3.78
set site_width 0.48
set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
set core_height [expr {round(sqrt($core_area / $aspect) / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, growth %.2f, core %.2f x %.2f um" \
    $cell_area $macro_area $cell_growth $core_width $core_height]
initialize_floorplan -die_area [list 0 0 $core_width $core_height] \
    -core_area [list 0 0 $core_width $core_height] -site CoreSite

# Make tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# Find each macro by its wrapper's instance path
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] macros under $wrapper"
    }
    return [lindex $found 0]
}

# Place the field banks
# Each row of four banks stands flush with the east edge and the north or south edge, 30 um apart, pin edges
# towards the centre of the die.
set bank_width 416.64
set bank_height 191.34
set bank_channel 30.0
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$core_width - (4 - $bank) * $bank_width - (3 - $bank) * $bank_channel}]
    place_macro -macro_name [macro_of u_memories.u_field0_bank$bank] -location [list $x [expr {$core_height - $bank_height}]] \
        -orientation R0
    place_macro -macro_name [macro_of u_memories.u_field1_bank$bank] -location [list $x 0] -orientation MX
}
set bank_row_west [expr {$core_width - 4 * $bank_width - 3 * $bank_channel}]

# Place the histogram and candidate stack
# The two macros of each memory pair face pin edge to pin edge across a 100 um channel that holds their pin-edge
# and collar registers. Only the backs of histogram 1 and candidate 0 meet across a blocked 30 um channel.
set stack_height 118.78
set pin_channel 100.0
set back_channel 30.0
set plan_width 1940.0
set stack_x [expr {round(150.0 * $core_width / $plan_width / $site_width) * $site_width}]
set stack_total [expr {4 * $stack_height + 2 * $pin_channel + $back_channel}]
set y [expr {round(($core_height - $stack_total) / 2.0 / $row_height) * $row_height}]
place_macro -macro_name [macro_of u_memories.u_candidate1] -location [list $stack_x $y] -orientation MX
set y [expr {$y + $stack_height + $pin_channel}]
place_macro -macro_name [macro_of u_memories.u_candidate0] -location [list $stack_x $y] -orientation R0
set y [expr {$y + $stack_height}]
set y [expr {$y + $back_channel}]
place_macro -macro_name [macro_of u_memories.u_histogram1] -location [list $stack_x $y] -orientation MX
set y [expr {$y + $stack_height + $pin_channel}]
place_macro -macro_name [macro_of u_memories.u_histogram0] -location [list $stack_x $y] -orientation R0

# Place the hypothesis memory under the field 0 collar band
# Its back faces the band across 30 um, and its pins face the verify corridor.
set collar_band 40.0
set hypothesis_width 784.48
place_macro -macro_name [macro_of u_memories.u_hypothesis] \
    -location [list [expr {$core_width - $hypothesis_width}] \
        [expr {$core_height - $bank_height - $collar_band - 30.0 - $stack_height}]] -orientation R0

# Fix macros and cut rows under them
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}
cut_rows

# Proc to remove the row sites inside a box
proc cut_rows_in {x1 y1 x2 y2} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
            continue
        }
        set site [$row getSite]
        set width [$site getWidth]
        set name [$row getName]
        set orient [$row getOrient]
        set west_sites [expr {max(0, ($x1 - [$box xMin]) / $width)}]
        set east_x [expr {[$box xMin] + (($x2 - [$box xMin] + $width - 1) / $width) * $width}]
        set east_sites [expr {([$box xMax] - $east_x) / $width}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $width
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_x [$box yMin] $orient HORIZONTAL $east_sites $width
        }
    }
}

# Proc to give the gap between two placed macros
proc gap_between {first second} {
    set block [ord::get_db_block]
    set a [[$block findInst [macro_of $first]] getBBox]
    set b [[$block findInst [macro_of $second]] getBBox]
    set x1 [expr {max([$a xMin], [$b xMin])}]
    set x2 [expr {min([$a xMax], [$b xMax])}]
    set y1 [expr {max([$a yMin], [$b yMin])}]
    set y2 [expr {min([$a yMax], [$b yMax])}]
    return [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}]]
}

# Block the back-to-back channels
# Their rows go as well, since no grid strap reaches rails this short.
set blockages {}
foreach field {field0 field1} {
    for {set bank 1} {$bank < 4} {incr bank} {
        lappend blockages [gap_between u_memories.u_${field}_bank[expr {$bank - 1}] u_memories.u_${field}_bank$bank]
    }
}
lappend blockages [gap_between u_memories.u_candidate0 u_memories.u_histogram1]
foreach box $blockages {
    odb::dbBlockage_create $block {*}$box
    cut_rows_in {*}$box
}
puts "floorplan: [llength $blockages] channel blockages"

# Split tie cells per load
repair_tie_fanout -separation 2.0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tielo] -filter "direction == output"]
repair_tie_fanout -separation 2.0 [get_lib_pins -of_objects [get_lib_cells sg13g2_tiehi] -filter "direction == output"]

# Assign pins to their sides
# North and south pins share the edge west of the bank rows, leaving 10 um at the bank corner.
proc ports_matching {patterns} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}
set west_pins [ports_matching {vec_* seed_* core_clk core_rst_n}]
set north_pins [ports_matching {h*}]
set south_pins [ports_matching {tck trst_n tms tdi tdo tdo_en test_clk scan_en scan_in* scan_out*}]
set edge_end [expr {$bank_row_west - 10.0}]
set_io_pin_constraint -pin_names $west_pins -region left:*
set_io_pin_constraint -pin_names $north_pins -region top:0-$edge_end
set_io_pin_constraint -pin_names $south_pins -region bottom:0-$edge_end
puts "floorplan: [llength $west_pins] west, [llength $north_pins] north, [llength $south_pins] south pins"
place_pins -hor_layers Metal3 -ver_layers Metal2 -min_distance 0.96

write_db $build/gme_floorplan.odb
puts "floorplan: wrote $build/gme_floorplan.odb"
