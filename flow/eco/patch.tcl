# Functional patch of the release 1.1 database

source flow/kit.tcl
set eco $::env(ECO_DIR)
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]
source $eco/cones.tcl
set prefix eco12_
set ::clock_tree_built 1
read_constraints constraints/gme_func.sdc
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc

# Proc to turn a netlist name into the database's, which escapes bus brackets
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# Proc to find an instance by its netlist name, or fail
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco_patch: no instance $name in the database"
    }
    return $inst
}

# Proc to find a master, or fail
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco_patch: no master $name"
    }
    return $master
}

# Proc to give the net on a pin, or fail
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco_patch: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# Proc to move a pin to another net
proc reconnect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Proc to give the middle of an object's box in database units
proc middle {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Proc to give the distance between two places
proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Proc to list a net's pins as text, to find nets whose connections change
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

# Note the start state
# Every wire and every placed cell is compared with this at the end of the stage.
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set start_nets [dict create]
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set start_nets [$net getName] [net_pins $net]
    }
}
remove_fillers
puts "eco_patch: start database has [dict size $start_insts] instances"

# Read the start database's extraction over the placement estimate
# Extracted nets keep their SPEF parasitics, and the nets that the patch makes or changes are estimated from
# placement.
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
puts "eco_patch: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Map each leaf of the cones to a net of the database
# A register leaf is its Q net. An input port leaf is the net after the port's buffer, where the port has one.
set new_registers {}
foreach root $cone_roots {
    lassign $root kind name net master pins
    if {$kind eq "register" && [$block findInst [db_name $name]] eq "NULL"} {
        lappend new_registers $name
    }
}
set net_map [dict create]
set made_nets 0
proc new_net {} {
    global prefix made_nets block
    set net [odb::dbNet_create $block ${prefix}net_$made_nets]
    incr made_nets
    return $net
}
foreach leaf $cone_leaves {
    lassign $leaf net kind name pin
    if {$kind eq "register"} {
        if {$name in $new_registers} {
            dict set net_map $net [new_net]
        } else {
            dict set net_map $net [pin_net [find_inst $name] $pin]
        }
        continue
    }
    set port [$block findBTerm $name]
    if {$port eq "NULL"} {
        error "eco_patch: no port $name"
    }
    set port_net [$port getNet]
    set loads [$port_net getITerms]
    if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] getMaster] ne "NULL"
            && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        dict set net_map $net [pin_net [[lindex $loads 0] getInst] X]
    } else {
        dict set net_map $net $port_net
    }
}
puts "eco_patch: [llength $cone_leaves] cone leaves mapped, new registers: $new_registers"

# Make the cones' cells and nets
set new_insts {}
set index 0
foreach cell $cone_cells {
    lassign $cell name master pins
    set inst [odb::dbInst_create $block [find_master $master] ${prefix}cell_$index]
    incr index
    lappend new_insts $inst
    foreach {pin net} $pins {
        if {![dict exists $net_map $net]} {
            dict set net_map $net [new_net]
        }
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
}

# Make the new registers as scan flops
# Their clock, reset, scan enable and scan input are chosen from their neighbours once they are placed.
set scan_masters {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1}
set new_flops {}
foreach root $cone_roots {
    lassign $root kind name net master pins
    if {$kind ne "register" || $name ni $new_registers} {
        continue
    }
    if {![dict exists $scan_masters $master]} {
        error "eco_patch: no scan flop for $master"
    }
    set inst [odb::dbInst_create $block [find_master [dict get $scan_masters $master]] [db_name $name]]
    lappend new_insts $inst
    lappend new_flops $inst
    [$inst findITerm D] connect [dict get $net_map $net]

    # A new register that drives an output port directly reads no cone, so its output net is made here
    if {![dict exists $net_map [dict get $pins Q]]} {
        dict set net_map [dict get $pins Q] [new_net]
    }
    [$inst findITerm Q] connect [dict get $net_map [dict get $pins Q]]
}

# Keep each leaf net within the kit's fanout limit of 8
# A cone that reads a net already at the limit reads it through a new buffer, which takes the cone's loads and, where
# still needed, start loads farthest from the driver.
proc real_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads $iterm
        }
    }
    return $loads
}
set relieved 0
foreach leaf $cone_leaves {
    set net [dict get $net_map [lindex $leaf 0]]
    set loads [real_loads $net]
    if {[llength $loads] <= 8} {
        continue
    }
    set driver [$net getFirstOutput]
    set origin [expr {$driver eq "NULL" ? {0 0} : [[$driver getInst] getLocation]}]
    set moved {}
    set kept {}
    foreach iterm $loads {
        if {[[$iterm getInst] getName] in [lmap inst $new_insts {$inst getName}]} {
            lappend moved $iterm
        } else {
            lappend kept [list [distance $origin [[$iterm getInst] getLocation]] $iterm]
        }
    }
    foreach entry [lsort -integer -decreasing -index 0 $kept] {
        if {[llength $loads] - [llength $moved] + 1 <= 8} {
            break
        }
        lappend moved [lindex $entry 1]
    }
    set buffer [odb::dbInst_create $block [find_master sg13g2_buf_2] ${prefix}fanout_$relieved]
    lappend new_insts $buffer
    set output [odb::dbNet_create $block ${prefix}fanout_net_$relieved]
    incr relieved
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    puts "eco_patch: [$net getName] had [llength $loads] loads, [llength $moved] moved behind [$buffer getName]"
}

# Move each changed register's D pin to its new cone, and note the nets that lose a load
set orphans {}
foreach root $cone_roots {
    lassign $root kind name net master pins
    if {$kind ne "register" || $name in $new_registers} {
        continue
    }
    set inst [find_inst $name]
    lappend orphans [[pin_net $inst D] getName]
    reconnect $inst D [dict get $net_map $net]
}

# Drive each changed output port from its cone through a port buffer at its pin
# In release 1.1 these ports were tied, so their tie cells go.
# A new register named after an output port drives that port, which was tied as well.
set port_roots {}
foreach root $cone_roots {
    lassign $root kind name net master pins
    if {$kind eq "port"} {
        lappend port_roots [list $name $net]
    } elseif {$name in $new_registers && [$block findBTerm [dict get $pins Q]] ne "NULL"} {
        lappend port_roots [list [dict get $pins Q] [dict get $pins Q]]
    }
}
set removed {}
foreach root $port_roots {
    lassign $root name net
    set port [$block findBTerm $name]
    set port_net [$port getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
            error "eco_patch: port $name is driven by [$inst getName], not by a tie cell"
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    set buffer [odb::dbInst_create $block [find_master sg13g2_buf_4] ${prefix}output_$name]
    lappend new_insts $buffer
    [$buffer findITerm A] connect [dict get $net_map $net]
    [$buffer findITerm X] connect $port_net
    lassign [middle $port] x y
    $buffer setLocation $x [expr {$y - 4000}]
    $buffer setPlacementStatus PLACED
}
puts "eco_patch: [llength $new_insts] cells made, [expr {$made_nets}] nets made"

# Sweep the gates that no longer drive anything
# A net is dead when no port and no pin but antenna diodes read it. Its combinational driver goes, with the diodes,
# and the driver's inputs are looked at in turn. Registers, latches, macros and clock cells stay.
proc is_kept {inst} {
    set master [[$inst getMaster] getName]
    return [expr {[[$inst getMaster] isBlock] || [regexp {_(s?df|dl|lgcp|slgcp|mux2_clock)} $master]
        || [[$inst getMaster] getType] ne "CORE"}]
}
proc is_diode {inst} {
    return [string match sg13g2_antenna* [[$inst getMaster] getName]]
}
proc sweep {queue} {
    global removed block
    while {[llength $queue]} {
        set net [$block findNet [lindex $queue 0]]
        set queue [lrange $queue 1 end]
        if {$net eq "NULL"} {
            continue
        }
        if {[llength [$net getBTerms]]} {
            continue
        }
        set drivers {}
        set readers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend drivers $iterm
            } elseif {![is_diode [$iterm getInst]]} {
                incr readers
            }
        }
        if {$readers} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {[is_diode [$iterm getInst]]} {
                lappend removed [[$iterm getInst] getName]
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        foreach iterm $drivers {
            set inst [$iterm getInst]
            if {[is_kept $inst]} {
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend queue [[$input getNet] getName]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        if {[llength [$net getITerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}
sweep $orphans
puts "eco_patch: [llength $removed] cells removed: [lsort $removed]"

# Place each new cell at the middle of the cells that it connects to
# Cells that connect only to new cells take their neighbours' places over further passes, one a logic level.
proc neighbours_middle {inst placed} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} {
                continue
            }
            lassign [$neighbour getLocation] x y
            incr xs $x
            incr ys $y
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}
# The port buffers stand at the pins and are left out, so that the cones stay beside the logic that they read and
# the long wire to the pin is driven from the port buffer's input.
set placed [dict create]
foreach inst [$block getInsts] {
    if {$inst ni $new_insts} {
        dict set placed [$inst getName] 1
    }
}
for {set pass 0} {$pass < 40} {incr pass} {
    set next $placed
    foreach inst $new_insts {
        if {[string match ${prefix}output_* [$inst getName]]} {
            continue
        }
        set place [neighbours_middle $inst $placed]
        if {[llength $place]} {
            $inst setLocation {*}$place
            $inst setPlacementStatus PLACED
            dict set next [$inst getName] 1
        }
    }
    set placed $next
}
foreach inst $new_insts {
    if {![dict exists $placed [$inst getName]] && ![string match ${prefix}output_* [$inst getName]]} {
        error "eco_patch: no place found for [$inst getName]"
    }
}

# Read the scan chains of the start database
set chains [dict create]
set chain_file [open $::env(ECO_CHAINS)]
while {[gets $chain_file line] >= 0} {
    if {[regexp {^chain (\d+) } $line match chain]} {
        dict set chains $chain {}
    } elseif {[regexp {^(flop|lockup) (\d+) (\S+) \S+ (\S+)} $line match kind position name root]} {
        dict lappend chains $chain [list $kind $name $root]
    }
}
close $chain_file
if {[dict size $chains] != 16} {
    error "eco_patch: read [dict size $chains] chains from $::env(ECO_CHAINS), expected 16"
}
set fabric_root u_fabric_clock_mux.u_cell
set fabric {}
foreach element [dict get $chains 0] {
    lassign $element kind name root
    if {$kind eq "flop" && $root eq $fabric_root} {
        lappend fabric [find_inst $name]
    }
}
puts "eco_patch: chain 0 has [llength [dict get $chains 0]] elements, [llength $fabric] on the fabric clock"


# Proc to hang the new flops' pin on the net of the nearest neighbour's same pin
# Clock, reset and scan enable nets are buffered to the kit's fanout limit of 8, and every leaf of the fabric clock
# tree but one already drives 8 flops. Where the neighbour's net has no room, a copy of its driver is added on the
# driver's own input net, next to the new flops, so that the new flops sit at the same depth of the tree.
proc hook_up {flops pin neighbours} {
    global block prefix new_insts
    set xs 0
    set ys 0
    foreach flop $flops {
        lassign [$flop getLocation] x y
        incr xs $x
        incr ys $y
    }
    set place [list [expr {$xs / [llength $flops]}] [expr {$ys / [llength $flops]}]]

    # Rank the neighbours whose pin is driven by distance
    set ranked {}
    foreach neighbour $neighbours {
        set net [[$neighbour findITerm $pin] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
            continue
        }
        lappend ranked [list [distance $place [$neighbour getLocation]] $neighbour]
    }
    if {![llength $ranked]} {
        error "eco_patch: no driven $pin net among the neighbours"
    }

    # Take the nearest net with room, or else a copy of its driver on the driver's input net where that has room
    set chosen ""
    foreach entry [lsort -integer -index 0 $ranked] {
        lassign $entry nearest_distance nearest
        set net [[$nearest findITerm $pin] getNet]
        set loads [expr {[llength [$net getITerms]] - 1}]
        if {$loads + [llength $flops] <= 8} {
            set chosen direct
            break
        }
        set driver [[$net getFirstOutput] getInst]
        set input ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        if {$input ne "" && [llength [$input getITerms]] - 1 < 8} {
            set chosen copy
            break
        }
        puts "eco_patch: $pin net [$net getName] of [$nearest getName] is full and its driver's input net too, trying\
            the next neighbour"
    }
    if {$chosen eq ""} {
        error "eco_patch: every $pin net of the neighbours is full, and so is each driver's input net"
    }
    if {$chosen eq "copy"} {
        set master [$driver getMaster]
        set buffer [odb::dbInst_create $block $master ${prefix}[string tolower $pin]_buffer]
        lappend new_insts $buffer
        set net [odb::dbNet_create $block ${prefix}[string tolower $pin]_net]
        $net setSigType [[[$nearest findITerm $pin] getNet] getSigType]
        foreach iterm [$buffer getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $input
            } elseif {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        $buffer setLocation {*}$place
        $buffer setPlacementStatus PLACED
        puts "eco_patch: $pin of the new flops on a new [$master getName] [$buffer getName] on [$input getName], beside [$driver getName] whose net [[[$nearest findITerm $pin] getNet] getName] has $loads loads"
    }
    foreach flop $flops {
        [$flop findITerm $pin] connect $net
    }
    puts "eco_patch: $pin of the new flops on [$net getName], nearest neighbour [$nearest getName] [format %.1f [expr {$nearest_distance / 1000.0}]] um away"
}

hook_up $new_flops CLK $fabric
hook_up $new_flops RESET_B $fabric
hook_up $new_flops SCE $fabric

# Put the new flops into chain 0's fabric segment where the detour is shortest
set best {}
set best_cost 0
set first [lindex $new_flops 0]
set last [lindex $new_flops end]
for {set index 0} {$index < [llength $fabric] - 1} {incr index} {
    set from [lindex $fabric $index]
    set to [lindex $fabric [expr {$index + 1}]]
    set cost [expr {[distance [$from getLocation] [$first getLocation]] + [distance [$last getLocation] [$to getLocation]]
        - [distance [$from getLocation] [$to getLocation]]}]
    if {$best eq "" || $cost < $best_cost} {
        set best $index
        set best_cost $cost
    }
}
set to [lindex $fabric [expr {$best + 1}]]
set scan_net [pin_net $to SCD]
foreach flop $new_flops {
    [$flop findITerm SCD] connect $scan_net
    set scan_net [pin_net $flop Q]
}
reconnect $to SCD $scan_net
puts "eco_patch: new flops between fabric positions $best and [expr {$best + 1}] of chain 0, detour [format %.1f [expr {$best_cost / 1000.0}]] um"

# Move chain 0's last flop to the head of chain 1, so that the lengths stay within one flop
# Chains are stitched in placement order, so chain 0's last flop lies beside chain 1's first. The flop before it
# takes over the path to scan_out[0], with the repeaters that serve that path alone. The path is cut below the first
# buffer that also drives functional loads, since those must keep the moved flop's value. The moved flop then takes
# chain 1's scan input.
set end [find_inst [lindex [lindex [dict get $chains 0] end] 1]]
set head [find_inst [lindex [lindex [dict get $chains 1] 0] 1]]
set scan_out [[$block findBTerm {scan_out[0]}] getNet]
set path_load [[$scan_out getFirstOutput] getInst]
while {1} {
    set path_net [pin_net $path_load A]
    set driver [[$path_net getFirstOutput] getInst]
    if {$driver eq $end || [llength [real_loads $path_net]] > 1} {
        break
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
        error "eco_patch: the path from [$end getName] to scan_out\[0\] passes [$driver getName], not a buffer"
    }
    set path_load $driver
}
if {$driver eq $end} {
    reconnect $path_load A [pin_net $end SCD]
    puts "eco_patch: the path to scan_out\[0\] is taken over at [$path_load getName]"
} else {
    set buffer [odb::dbInst_create $block [$driver getMaster] ${prefix}scan_out_buffer]
    lappend new_insts $buffer
    set path_start [odb::dbNet_create $block ${prefix}scan_out_net]
    [$buffer findITerm A] connect [pin_net $end SCD]
    [$buffer findITerm X] connect $path_start
    reconnect $path_load A $path_start
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
    puts "eco_patch: the path to scan_out\[0\] is taken over at [$path_load getName] by [$buffer getName], a copy of\
        [$driver getName], whose net [$path_net getName] also drives functional loads"
}
reconnect $end SCD [pin_net $head SCD]
reconnect $head SCD [pin_net $end Q]
set orphans {}
puts "eco_patch: moved [$end getName] from the end of chain 0 to the head of chain 1, before [$head getName]"
sweep $orphans
puts "eco_patch: [llength $removed] cells removed: [lsort $removed]"

# Legalize the new cells with every start cell locked
# Each start cell gets its own placement status back afterwards.
set start_status [dict create]
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}
proc lock_start {lock} {
    global start_insts start_status block
    foreach inst [$block getInsts] {
        if {[dict exists $start_insts [$inst getName]]} {
            $inst setPlacementStatus [expr {$lock ? "LOCKED" : [dict get $start_status [$inst getName]]}]
        }
    }
}
lock_start 1
detailed_placement
check_placement -verbose

# Repair the new paths in functional mode, touching only new cells
# Start cells are dont_touch, so repairs size new cells or add hold buffers to changed nets. repair_design is left
# out: it judges every net of the design on the placement estimate and stops at the first start net that it cannot
# buffer (RSZ-3006). The new nets are checked for slew and capacitance after the repair. Shift mode is repaired in
# a session of its own (flow/eco/repair.tcl), since a session reads one mode's constraints.
set touch_marks [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        dict set touch_marks [$inst getName] [$inst isDoNotTouch]
        set_dont_touch [get_cells -quiet [$inst getName]]
    }
}
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set_max_fanout 8 [current_design]
puts "eco_patch: func before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03
detailed_placement
check_placement -verbose
lock_start 0
puts "eco_patch: func after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Rename the cells that the repairs added, so that every new cell but the registers is named eco12_*
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] && ![string match eco12_* $name] && ![string match {*$_DFF*} $name]
            && ![[$inst getMaster] isFiller]} {
        $inst rename eco12_$name
    }
}

# Give the start cells their own dont_touch marks back, since the database keeps them
dict for {name mark} $touch_marks {
    [$block findInst $name] setDoNotTouch $mark
}

# Write the patched database and the start state for the next stage
write_db $eco/gme_eco_patch.odb
set state [open $eco/start_state.txt w]
puts $state "# Cells and nets of the start database"
puts $state "# Written by flow/eco/patch.tcl."
dict for {name value} $start_insts {
    puts $state [list cell $name {*}$value]
}
dict for {name pins} $start_nets {
    puts $state [list net $name $pins]
}
puts $state [list removed {*}$removed]
close $state
puts "eco_patch: wrote $eco/gme_eco_patch.odb and $eco/start_state.txt"
