# Shift-mode repair of the patched database and the nets to reroute

source flow/kit.tcl
set eco $::env(ECO_DIR)
read_db $eco/gme_eco_patch.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints constraints/gme_shift.sdc
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc

# Proc to list a net's pins as text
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

# Read the start state that the patch stage wrote
set start_insts [dict create]
set start_nets [dict create]
set state [open $eco/start_state.txt]
while {[gets $state line] >= 0} {
    if {[string index $line 0] eq "#"} {
        continue
    }
    switch [lindex $line 0] {
        cell {
            dict set start_insts [lindex $line 1] [lrange $line 2 end]
        }
        net {
            dict set start_nets [lindex $line 1] [lindex $line 2]
        }
        removed {
            set removed [lrange $line 1 end]
        }
    }
}
close $state
if {[dict size $start_insts] == 0 || [dict size $start_nets] == 0} {
    error "eco_repair: $eco/start_state.txt holds no start state"
}

# Repair hold on the new scan paths, touching only new cells
set start_status [dict create]
set touch_marks [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $start_insts [$inst getName]]} {
        dict set touch_marks [$inst getName] [$inst isDoNotTouch]
        set_dont_touch [get_cells -quiet [$inst getName]]
        dict set start_status [$inst getName] [$inst getPlacementStatus]
    }
}
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $::env(ECO_SPEF)_$corner.spef
}
set_max_fanout 8 [current_design]
puts "eco_repair: shift before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
repair_timing -setup -setup_margin 0.02 -skip_buffering -skip_gate_cloning
repair_timing -hold -hold_margin 0.03

# Legalize new cells with every start cell locked, then give each its own status back
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
check_placement -verbose
dict for {name status} $start_status {
    [$block findInst $name] setPlacementStatus $status
}
puts "eco_repair: shift after repair"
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

# Count what changed against the start
set added {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        continue
    }
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        lappend added $name
    } elseif {[list [[$inst getMaster] getName] {*}[$inst getLocation]] ne [dict get $start_insts $name]} {
        error "eco_repair: start cell $name was moved or resized"
    }
}
set changed {}
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $start_nets $name] || [dict get $start_nets $name] ne [net_pins $net]} {
        lappend changed $net
    }
}
puts "eco_repair: [llength $added] cells added, [llength $removed] removed, [llength $changed] nets changed"

# Drop the wires of the changed nets
set dropped 0
foreach net $changed {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
    }
}
puts "eco_repair: wires of $dropped changed nets dropped"

# Give the start cells their own dont_touch marks back, since the database keeps them
dict for {name mark} $touch_marks {
    [$block findInst $name] setDoNotTouch $mark
}

# Write the database and the lists of changes
write_db $eco/gme_eco_placed.odb
set list [open $eco/eco_changes.txt w]
puts $list "# Cells and nets that the ECO added, removed or changed"
puts $list "# Written by flow/eco/repair.tcl."
foreach name [lsort $added] {
    puts $list "added $name"
}
foreach name [lsort $removed] {
    puts $list "removed $name"
}
foreach net $changed {
    puts $list "net [$net getName]"
}
close $list
puts "eco_repair: wrote $eco/gme_eco_placed.odb and $eco/eco_changes.txt"
