# Hold-buffer area

set database $::env(DATABASE)
set limit_pct 10.0
puts "hold_buffers: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Hold cells by name and master
# repair_timing -hold names its buffers hold<N>, and delay cells on data nets serve nothing but hold.
proc is_hold {inst} {
    return [expr {[regexp {^hold_?\d+$} [$inst getName]] || [string match sg13g2_dlygate* [[$inst getMaster] getName]]}]
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_(buf|dlygate\w*|clkbuf)_\d+$} [[$inst getMaster] getName]]
}

# Proc to collect the pins that a cell's output reaches through buffers
proc loads {inst} {
    set found {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set next [$load getInst]
            if {[is_buffer $next]} {
                lappend found {*}[loads $next]
            } else {
                lappend found [list [[$next getMaster] getName] [[$load getMTerm] getName] [[$next getMaster] isBlock] \
                    [$next getName]]
            }
        }
    }
    return $found
}

# Proc to sort a hold cell by what it delays
# Delay cells that reach clock pins or the clock muxes set the trees' latencies (the macros' early clock, the fabric
# tree's match to the core tree in shift) and are no hold cells. Then come macro inputs, scan shift paths (scan data
# pins, lockup latches and scan outputs), and capture or functional paths.
proc path_class {inst} {
    set shift 1
    set reached 0
    foreach load [loads $inst] {
        incr reached
        lassign $load master pin block name
        if {$pin in {CLK A_CLK A_BIST_CLK GATE_N} || [string match *clock_mux* $name]} {
            return clock
        }
        if {$master eq "port"} {
            if {![string match scan_out* $pin]} {
                set shift 0
            }
        } elseif {$block} {
            return macro_input
        } elseif {!(([string match sg13g2_sdf* $master] && $pin eq "SCD") || [string match sg13g2_dllrq* $master])} {
            set shift 0
        }
    }
    if {$reached == 0} {
        return unloaded
    }
    return [expr {$shift ? "shift" : "capture"}]
}

# Sum the standard-cell area and the hold cells by class
# Fill, decap and tap cells are left out of the total, as in the sign-off cell area.
set total 0.0
set classes {macro_input shift capture unloaded clock}
foreach class $classes {
    dict set counts $class 0
    dict set areas $class 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap)} $name] ||
        [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        continue
    }
    set total [expr {$total + [area $master]}]
    if {[is_hold $inst]} {
        set class [path_class $inst]
        dict incr counts $class
        dict set areas $class [expr {[dict get $areas $class] + [area $master]}]
    }
}
if {$total <= 0} {
    puts "hold_buffers: FAIL no standard cells in $database"
    exit 1
}

# Report each class against the total
set hold_area 0.0
set hold_count 0
foreach class $classes {
    set class_area [dict get $areas $class]
    if {$class ne "clock"} {
        set hold_area [expr {$hold_area + $class_area}]
        incr hold_count [dict get $counts $class]
    }
    puts [format "hold_buffers: %-11s %6d cells %10.1f um2 %6.2f%%" $class [dict get $counts $class] $class_area \
        [expr {100.0 * $class_area / $total}]]
}
set percent [expr {100.0 * $hold_area / $total}]
puts [format "hold_buffers: all but clock %5d cells %10.1f um2 %6.2f%% of %.1f um2 of standard cells" $hold_count \
    $hold_area $percent $total]
if {[dict get $counts unloaded]} {
    puts "hold_buffers: FAIL [dict get $counts unloaded] hold cells drive nothing"
    exit 1
}
if {$percent > $limit_pct} {
    puts [format "hold_buffers: FAIL %.2f%% of the cell area, limit %.0f%%" $percent $limit_pct]
    exit 1
}
puts [format "hold_buffers: PASS %.2f%% of the cell area, limit %.0f%%" $percent $limit_pct]
