# Faulty database copies for the own checks

set database $::env(DATABASE)
set output $::env(OUTPUT)
set fault $::env(FAULT)
puts "inject_fault: reading $database"
read_db $database
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Proc to put a new cell between a pin and its net
proc insert_cell {iterm master_name name} {
    global block db
    set net [$iterm getNet]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $new_net
    set box [[$iterm getInst] getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $inst
}

switch $fault {
    chain {
        # Skip one flop of chain 5, which loses a bit and shortens the chain by one
        set definition [open $::env(DEFINITION)]
        set chain -1
        set names {}
        while {[gets $definition line] >= 0} {
            if {[regexp {^chain (\d+)} $line -> chain]} {
                continue
            }
            if {$chain == 5 && [regexp {^\s+(\d+) flop (\S+)} $line -> position name] && $position in {100 101}} {
                lappend names $name
            }
        }
        close $definition
        lassign [lmap name $names { $block findInst $name }] skipped kept
        set source [[$skipped findITerm SCD] getNet]
        [$kept findITerm SCD] disconnect
        [$kept findITerm SCD] connect $source
        puts "inject_fault: [$kept getName] now shifts from the net before [$skipped getName]"
    }
    reset {
        # Leave the reset pin of the register behind vec_ready unconnected
        set iterm [driver_of [[$block findBTerm vec_ready] getNet]]
        while {[$iterm getInst] ne "NULL" && [[$iterm getInst] findITerm RESET_B] eq "NULL"} {
            set iterm [driver_of [[[$iterm getInst] findITerm A] getNet]]
        }
        set register [$iterm getInst]
        [$register findITerm RESET_B] disconnect
        puts "inject_fault: [$register getName] has lost its reset"
    }
    clock {
        # Put a string of delay cells at the root of the tck tree
        set port_net [[$block findBTerm tck] getNet]
        set loads [lmap iterm [$port_net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        set first [lindex $loads 0]
        set tail [insert_cell $first sg13g2_dlygate4sd3_1 fault_delay_0]
        for {set index 1} {$index < 16} {incr index} {
            set tail [insert_cell [$tail findITerm A] sg13g2_dlygate4sd3_1 fault_delay_$index]
        }
        set delayed [[lindex $loads 0] getNet]
        foreach iterm [lrange $loads 1 end] {
            $iterm disconnect
            $iterm connect $delayed
        }
        puts "inject_fault: 16 delay cells between tck and its [llength $loads] loads"
    }
    hold {
        # Add hold cells on scan data, functional data and macro inputs until they pass 12% of the cell area
        # The cell area leaves out fill, decap and tap cells, as the hold-buffer check does. With them counted, a
        # filled database needed more hold cells than it has sinks, and the loop never ended.
        set dbu [$block getDefUnits]
        set total 0.0
        set sinks [dict create shift {} capture {} macro_input {}]
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {![$master isBlock] && ![$master isFiller] && ![regexp {^sg13g2_(fill|decap)} [$master getName]] &&
                    [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP}} {
                set total [expr {$total + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            }
            if {[string match sg13g2_sdf* [$master getName]]} {
                dict lappend sinks shift [$inst findITerm SCD]
                dict lappend sinks capture [$inst findITerm D]
            } elseif {[$master isBlock]} {
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL" &&
                            [[$iterm getMTerm] getName] ni {A_CLK A_BIST_CLK}} {
                        dict lappend sinks macro_input $iterm
                    }
                }
            }
        }
        set cell_area 16.3296
        set added 0.0
        set count 0
        set index 0
        set sink_count [expr {[llength [dict get $sinks shift]] + [llength [dict get $sinks capture]] +
                              [llength [dict get $sinks macro_input]]}]
        while {$added < 0.12 * ($total + $added)} {
            if {$count >= $sink_count} {
                puts "inject_fault: FAIL $count hold cells on every sink reach [format %.2f%% \
                    [expr {100.0 * $added / ($total + $added)}]] of the cell area, not 12%"
                exit 1
            }
            set class [lindex {shift capture macro_input} [expr {$index % 3}]]
            set pins [dict get $sinks $class]
            set pin [lindex $pins [expr {$index / 3}]]
            incr index
            if {$pin eq ""} {
                continue
            }
            insert_cell $pin sg13g2_dlygate4sd3_1 hold$count
            incr count
            dict incr inserted $class
            set added [expr {$added + $cell_area}]
        }
        puts "inject_fault: added $count hold cells: $inserted"
    }
    default {
        error "inject_fault: unknown fault $fault"
    }
}

write_db $output
puts "inject_fault: wrote $output"
