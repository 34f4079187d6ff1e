# Scan chain definition

set database $::env(DATABASE)
set definition_path $::env(DEFINITION)
set chain_count 16
puts "scan_chains: reading $database"
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
    global failures
    puts "scan_chains: FAIL $message"
    incr failures
}

# Cells that pass a signal straight through
# Repair and hold fixing put buffers and delay cells on chain nets. An inverter there flips the shifted data, so the
# trace counts inverters.
proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate\w*|clkbuf)_\d+$} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_(inv|clkinv)_\d+$} $name]} {
        return inverter
    }
    return ""
}

proc input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Proc to name the clock tree that drives a pin
# The walk goes back through buffers, inverters and clock gates to a clock mux or a port. Roots are kept by net,
# since a clock net has thousands of pins.
set roots [dict create]
proc clock_root {iterm} {
    global roots
    set first [$iterm getNet]
    if {$first ne "NULL" && [dict exists $roots [$first getName]]} {
        return [dict get $roots [$first getName]]
    }
    set root [trace_clock $iterm]
    if {$first ne "NULL"} {
        dict set roots [$first getName] $root
    }
    return $root
}

proc trace_clock {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return unconnected
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return undriven
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_*lgcp_* $master]} {
            set iterm [$inst findITerm CLK]
        } elseif {[pass_through $inst] ne ""} {
            set iterm [input_pin $inst]
        } else {
            return [$inst getName]
        }
    }
    return unresolved
}

# Short domain names for the trees
proc domain_of {iterm} {
    set root [clock_root $iterm]
    switch -glob -- $root {
        u_core_clock_mux* { return core }
        u_fabric_clock_mux* { return fabric }
        tck { return tap }
        default { return $root }
    }
}

# Proc to find the next chain element behind a net
# Returns a list of {kind object inversions}, with kind flop, lockup or port, following buffers and inverters.
proc successors {net inversions} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match sg13g2_sdf* $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $inversions]
        } elseif {[string match sg13g2_dllrq* $master] && $pin eq "D"} {
            lappend found [list lockup $inst $inversions]
        } elseif {[set kind [pass_through $inst]] ne ""} {
            set next [[output_pin $inst] getNet]
            if {$next ne "NULL"} {
                lappend found {*}[successors $next [expr {$inversions + ($kind eq "inverter")}]]
            }
        }
    }
    return $found
}

# Trace every chain from its scan input
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] is missing or unconnected"
        lappend chains [list $chain "" {}]
        continue
    }
    set net [$port getNet]
    set elements {}
    set end ""
    set inversions 0
    while {1} {
        set next [successors $net 0]
        if {[llength $next] != 1} {
            set where [expr {[llength $elements] ? [lindex $elements end 1] : "scan_in\[$chain\]"}]
            fail "chain $chain: [llength $next] scan successors after $where"
            break
        }
        lassign [lindex $next 0] kind object flips
        incr inversions $flips
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {[dict exists $on_chain [$object getName]]} {
            fail "chain $chain: [$object getName] is reached twice"
            break
        }
        dict set on_chain [$object getName] $chain
        set clock [$object findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]
        lappend elements [list $kind [$object getName] [domain_of $clock]]
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: [$object getName] has no output net"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain: ends at '$end', not at scan_out\[$chain\]"
    }
    if {$inversions % 2} {
        fail "chain $chain: inverts the shifted data"
    }
    lappend chains [list $chain $end $elements]
}

# Check lengths and lockup latches
set lengths {}
foreach entry $chains {
    lassign $entry chain end elements
    set length 0
    set previous ""
    set latch_domain ""
    foreach element $elements {
        lassign $element kind name domain
        if {$kind eq "lockup"} {
            if {$domain ne $previous} {
                fail "chain $chain: lockup latch $name opens on $domain, not on the tree before it ($previous)"
            }
            set latch_domain $domain
            continue
        }
        incr length
        if {$domain ni {core fabric}} {
            fail "chain $chain: $name is clocked from $domain"
        }
        if {$previous ne "" && $domain ne $previous && $latch_domain ne $previous} {
            fail "chain $chain: passes from $previous to $domain at $name without a lockup latch"
        }
        set previous $domain
        set latch_domain ""
    }
    lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan_chains: lengths $shortest to $longest, [dict size $on_chain] elements on chains"
if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}], at most 1 allowed"
}

# Check that every core and fabric register is on a chain and no TAP register is
# Clock gates are sequential in the library but hold no state that shift could reach.
set scanned 0
set unscanned {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        continue
    }
    set domain [domain_of $clock]
    set listed [dict exists $on_chain [$inst getName]]
    if {$domain in {core fabric} && !$listed} {
        lappend unscanned "[$inst getName] ([$master getName], $domain)"
    } elseif {$domain eq "tap" && $listed} {
        fail "[$inst getName] is a TAP register on chain [dict get $on_chain [$inst getName]]"
    }
    incr scanned $listed
}
puts "scan_chains: $scanned of the registers are on chains"
if {[llength $unscanned]} {
    foreach name [lrange $unscanned 0 9] {
        puts "scan_chains: $name is on no chain"
    }
    fail "[llength $unscanned] core and fabric registers are on no chain"
}

# Proc to tell a synchronizer's first stage
# Its data comes from a port or from a register of another tree. The reset synchronizer's first stage takes a tied
# value, so it is known by its instance.
proc first_stage {inst} {
    if {[string match u_core_reset.stage1_q* [$inst getName]]} {
        return 1
    }
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return 1
        }
        set driver [output_driver $net]
        if {$driver eq "NULL" || [pass_through $driver] eq ""} {
            break
        }
        set net [[input_pin $driver] getNet]
    }
    if {$net eq "NULL" || $driver eq "NULL" || [$driver findITerm CLK] eq "NULL"} {
        return 0
    }
    return [expr {[domain_of [$driver findITerm CLK]] ne [domain_of [$inst findITerm CLK]]}]
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# Note chains that end on a synchronizer's first stage
foreach entry $chains {
    set last [lindex $entry 2 end]
    if {[lindex $last 0] eq "flop" && [first_stage [$block findInst [lindex $last 1]]]} {
        puts "scan_chains: note: chain [lindex $entry 0] ends on [lindex $last 1], a synchronizer's first stage"
    }
}

# Write the definition, naming the database behind a link
set source $database
if {[file type $database] eq "link"} {
    set source [string map [list [pwd]/ ""] [file readlink $database]]
}
set file [open $definition_path w]
puts $file "# Roanoke-GME scan chains"
puts $file "# Traced from $source. Set the TAP's TEST_MODE bit and hold scan_en high to shift every chain"
puts $file "# on test_clk. Each chain lists its elements from scan_in to scan_out."
puts $file "# chain scan_in scan_out length lockups"
puts $file "#   position kind instance domain"
foreach entry $chains length $lengths {
    lassign $entry chain end elements
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    puts $file "chain $chain scan_in\[$chain\] $end $length $lockups"
    set position 0
    foreach element $elements {
        lassign $element kind name domain
        if {$kind eq "flop"} {
            incr position
            puts $file "  $position flop $name $domain"
        } else {
            puts $file "  - lockup $name $domain"
        }
    }
}
close $file
puts "scan_chains: wrote $definition_path"

# Summarize each chain, with its trees in shift order
foreach entry $chains length $lengths {
    lassign $entry chain end elements
    set domains {}
    foreach element $elements {
        if {[lindex $element 2] ne [lindex $domains end]} {
            lappend domains [lindex $element 2]
        }
    }
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    puts [format "scan_chains: chain %2d length %d, trees %s, %d lockup latches" $chain $length \
        [join $domains " to "] $lockups]
}
if {$failures} {
    puts "scan_chains: FAIL ($failures problems)"
    exit 1
}
puts "scan_chains: PASS"
