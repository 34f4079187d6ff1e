# Scan chain definition for hand-off

set database $::env(DATABASE)
set definition_path $::env(DEFINITION)
set chain_count 16
set started [clock milliseconds]
set failures 0

# Proc to write a name as the netlist spells it, without the database's escapes
proc plain {name} {
    return [string map {\\ ""} $name]
}

proc fail {message} {
    global failures
    puts "chain_definition: FAIL [plain $message]"
    incr failures
}

# Remove an old definition
# A failed run leaves no file behind, so a broken chain never reaches the tester.
file delete -force $definition_path

# Read the TEST_MODE instruction from the TAP
proc read_text {path} {
    if {![file readable $path]} {
        error "chain_definition: cannot read $path"
    }
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc find_one {text pattern what} {
    set found [regexp -line -inline -- $pattern $text]
    if {[llength $found] < 2} {
        error "chain_definition: found no $what"
    }
    return [lrange $found 1 end]
}

# The TAP source is the release's own, since an ECO release builds from a patched copy of the RTL.
set source_folder [expr {[info exists ::env(SOURCE)] ? $::env(SOURCE) : "."}]
set tap_source [read_text $source_folder/rtl/gme_tap.sv]
lassign [find_one $tap_source {localparam logic \[(\d+):0\] TEST_MODE = \d+'b([01]+);} "TEST_MODE code in the TAP"] \
    instruction_msb instruction_code
set instruction_length [expr {$instruction_msb + 1}]
set test_mode_length [expr {[lindex [find_one $tap_source {logic \[(\d+):0\]\s+test_mode_q;} \
    "test-mode register in the TAP"] 0] + 1}]
set scan_mode_bit [lindex [find_one $tap_source {assign scan_mode = test_mode_q\[(\d+)\];} "scan_mode bit"] 0]
puts "chain_definition: TEST_MODE is $instruction_code, $test_mode_length bit, scan mode in bit $scan_mode_bit"

# Read the scan clock and port budgets from the shift constraints
set shift_constraints [read_text constraints/gme_shift.sdc]
set scan_period [lindex [find_one $shift_constraints {create_clock -name test_clk -period ([\d.]+)} "test_clk period"] 0]
set input_latest [lindex [find_one $shift_constraints {set_input_delay .*test_clk.* -max ([\d.]+) \$scan_inputs} \
    "scan input delay"] 0]
set input_earliest [lindex [find_one $shift_constraints {set_input_delay .*test_clk.* -min ([\d.]+) \$scan_inputs} \
    "scan input hold delay"] 0]
set output_latest [lindex [find_one $shift_constraints {set_output_delay .*test_clk.* -max ([\d.]+) \$scan_outputs} \
    "scan output delay"] 0]
set output_earliest [lindex [find_one $shift_constraints {set_output_delay .*test_clk.* -min ([\d.]+) \$scan_outputs} \
    "scan output hold delay"] 0]
puts "chain_definition: test_clk $scan_period ns, scan inputs $input_earliest to $input_latest ns"

puts "chain_definition: reading $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "chain_definition: $database holds no block"
}

# Edges of the scan cells
# Every scan flop of the kit takes its data on the rising edge of CLK, and the lockup latch is transparent while
# GATE_N is low. A cell outside this table stops the run rather than getting a guessed edge.
set flop_edges {sg13g2_sdfbbp_1 rise sg13g2_sdfrbp_1 rise sg13g2_sdfrbp_2 rise sg13g2_sdfrbpq_1 rise sg13g2_sdfrbpq_2 rise}
set latch_levels {sg13g2_dllrq_1 low}

proc pass_through {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|clkbuf|dlygate\w*)_\d+$} $name]} {
        return buffer
    }
    if {[regexp {^sg13g2_(inv|clkinv)_\d+$} $name]} {
        return inverter
    }
    return ""
}

proc output_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_port {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

# Find the test-mode register
# The shift constraints hold scan_mode at this register's output, and the walks below take that value.
set test_mode_net [$block findNet scan_mode]
if {$test_mode_net eq "NULL" || [output_driver $test_mode_net] eq "NULL"} {
    error "chain_definition: no driven scan_mode net in $database"
}
set test_mode_register [[output_driver $test_mode_net] getInst]

# Proc to give the value that a pin holds in scan mode, or "" when it is not constant
proc scan_value {iterm} {
    global test_mode_register
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [output_driver $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$inst eq $test_mode_register} {
            return [expr {($inversions + 1) % 2}]
        } elseif {$master eq "sg13g2_tiehi"} {
            return [expr {($inversions + 1) % 2}]
        } elseif {$master eq "sg13g2_tielo"} {
            return [expr {$inversions % 2}]
        }
        set kind [pass_through $inst]
        if {$kind eq ""} {
            return ""
        }
        incr inversions [expr {$kind eq "inverter"}]
        set iterm [$inst findITerm A]
    }
    return ""
}

# Proc to follow a pin back to its source in scan mode
# Returns the source (an input port, tie1, tie0 or the instance where the walk stops), the first clock mux on the
# way, which is the tree root, and the number of inversions. A mux follows the input that its select takes in scan
# mode, and a clock gate passes its clock when scan mode forces it on. Results are kept by net.
set sources [dict create]
proc scan_source {iterm} {
    global sources
    set first [$iterm getNet]
    if {$first ne "NULL" && [dict exists $sources $first]} {
        return [dict get $sources $first]
    }
    set result [walk_back $iterm]
    if {$first ne "NULL"} {
        dict set sources $first $result
    }
    return $result
}

proc walk_back {iterm} {
    set inversions 0
    set root ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list unconnected $root $inversions]
        }
        set port [input_port $net]
        if {$port ne ""} {
            return [list $port [expr {$root eq "" ? $port : $root}] $inversions]
        }
        set driver [output_driver $net]
        if {$driver eq "NULL"} {
            return [list undriven $root $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set kind [pass_through $inst]
        if {$kind ne ""} {
            incr inversions [expr {$kind eq "inverter"}]
            set iterm [$inst findITerm A]
        } elseif {$master eq "sg13g2_tiehi"} {
            return [list tie1 $root $inversions]
        } elseif {$master eq "sg13g2_tielo"} {
            return [list tie0 $root $inversions]
        } elseif {[regexp {^sg13g2_mux2_\d+$} $master] && [set select [scan_value [$inst findITerm S]]] ne ""} {
            if {$root eq ""} {
                set root [$inst getName]
            }
            set iterm [$inst findITerm [expr {$select ? "A1" : "A0"}]]
        } elseif {[string match sg13g2_slgcp_* $master] && [scan_value [$inst findITerm SCE]] eq "1"} {
            set iterm [$inst findITerm CLK]
        } else {
            return [list [$inst getName] $root $inversions]
        }
    }
    return [list unresolved $root $inversions]
}

# Proc to find the chain elements behind a net
# Returns a list of {kind object inversions}, with kind flop, lockup or port, through buffers and inverters.
proc successors {net inversions {visited {}}} {
    if {[dict exists $visited $net]} {
        return {}
    }
    dict set visited $net 1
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
        } elseif {[string match sg13g2_dllrq* $master] && [string match scan_lockup_* [$inst getName]] && $pin eq "D"} {
            lappend found [list lockup $inst $inversions]
        } elseif {[set kind [pass_through $inst]] ne ""} {
            set next [output_net $inst]
            if {$next ne "NULL"} {
                lappend found {*}[successors $next [expr {$inversions + ($kind eq "inverter")}] $visited]
            }
        }
    }
    return $found
}

# Proc to name an element's clock, edge and data polarity
# The edge counts from test_clk at its port, so an inverter in the tree turns a rising flop into a falling one.
proc describe {kind inst inversions} {
    global flop_edges latch_levels
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set table [expr {$kind eq "flop" ? $flop_edges : $latch_levels}]
    if {[dict exists $table $master]} {
        set edge [dict get $table $master]
    } else {
        fail "$name is a $master, which has no edge in the table"
        set edge unknown
    }
    lassign [scan_source [$inst findITerm [expr {$kind eq "flop" ? "CLK" : "GATE_N"}]]] clock root clock_inversions
    if {$clock ne "test_clk"} {
        fail "$name takes its clock from $clock in scan mode, not from test_clk"
    }
    if {$clock_inversions % 2} {
        set edge [dict get {rise fall fall rise low high high low unknown unknown} $edge]
    }
    if {$kind eq "flop"} {
        lassign [scan_source [$inst findITerm SCE]] enable - enable_inversions
        if {$enable ne "scan_en" || $enable_inversions % 2} {
            fail "$name takes SCE from $enable with $enable_inversions inversions, not from scan_en"
        }
    }
    return [list $kind $name $master $root $edge [expr {$inversions % 2}]]
}

# Trace every chain from its scan input
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain: scan_in\[$chain\] is missing or unconnected"
        lappend chains [list $chain none {} 0]
        continue
    }
    set net [$port getNet]
    set elements {}
    set end none
    set inversions 0
    set where "scan_in\[$chain\]"
    while {1} {
        set next [successors $net 0]
        if {[llength $next] != 1} {
            set names [join [lmap entry $next { [lindex $entry 1] getName }] ", "]
            fail "chain $chain: [llength $next] scan successors after $where ($names)"
            break
        }
        lassign [lindex $next 0] kind object flips
        incr inversions $flips
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            set other [dict get $on_chain $name]
            if {$other == $chain} {
                fail "chain $chain: loops back to $name after $where"
            } else {
                fail "chain $chain: reaches $name of chain $other after $where"
            }
            break
        }
        dict set on_chain $name $chain
        lappend elements [describe $kind $object $inversions]
        set where $name
        set net [[$object findITerm Q] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain: $name has no output net"
            break
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        fail "chain $chain: ends at $end, not at scan_out\[$chain\]"
    }
    lappend chains [list $chain $end $elements [expr {$inversions % 2}]]
}

# Check lockup latches at tree changes
foreach entry $chains {
    lassign $entry chain end elements
    set previous ""
    set held ""
    foreach element $elements {
        lassign $element kind name master root
        if {$kind eq "lockup"} {
            if {$root ne $previous} {
                fail "chain $chain: lockup latch $name opens on $root, not on the tree before it ($previous)"
            }
            set held $root
            continue
        }
        if {$previous ne "" && $root ne $previous && $held ne $previous} {
            fail "chain $chain: passes from $previous to $root at $name without a lockup latch"
        }
        set previous $root
        set held ""
    }
}

# Check chain lengths
set lengths [lmap entry $chains { llength [lsearch -all -index 0 [lindex $entry 2] flop] }]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "chain_definition: chains of $shortest to $longest flops, [dict size $on_chain] elements"
if {$longest - $shortest > 1} {
    fail "chain lengths differ by [expr {$longest - $shortest}] flops, at most 1 allowed"
}

# Check that every register but the TAP's is on a chain
# The TAP registers stay off the chains, because they must keep the test mode through shift. They are known by the
# tree of the test-mode register.
lassign [scan_source [$test_mode_register findITerm CLK]] - tap_root
set unscanned [dict create]
set missing 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {![$master isSequential] || [$master isBlock] || [$master findMTerm GCLK] ne "NULL"} {
        continue
    }
    if {[dict exists $on_chain $name]} {
        continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm GATE_N]
    }
    if {$clock_pin eq "NULL"} {
        set clock_pin [$inst findITerm GATE]
    }
    set clock none
    set root none
    if {$clock_pin ne "NULL"} {
        lassign [scan_source $clock_pin] clock root
    }
    if {[string match sg13g2_sdf* [$master getName]] || [string match scan_lockup_* $name] || $root ne $tap_root} {
        if {$missing < 10} {
            fail "$name ([$master getName], clock $root) is on no chain"
        }
        incr missing
    } else {
        dict incr unscanned $root
    }
}
if {$missing} {
    fail "[expr {$missing == 1 ? "1 register is" : "$missing registers are"}] on no chain"
}

# Collect the trees and their resets in scan mode
# A scanned register whose reset is not a port or a tie in scan mode could not hold still during shift.
set trees [dict create]
set resets [dict create]
set held_ports [dict create]
foreach entry $chains {
    foreach element [lindex $entry 2] {
        lassign $element kind name master root
        if {$kind ne "flop"} {
            continue
        }
        dict incr trees $root
        set inst [$block findInst $name]
        foreach pin {RESET_B SET_B} {
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                continue
            }
            lassign [scan_source $iterm] source - inversions
            set active [expr {$inversions % 2}]
            if {$source eq "tie1" && !$active || $source eq "tie0" && $active} {
                set source none
            } elseif {[$block findBTerm $source] ne "NULL"} {
                dict set held_ports $source [expr {1 - $active}]
            } else {
                fail "$name takes $pin from $source in scan mode"
                continue
            }
            dict incr resets [list $root $pin $source $active]
        }
    }
}

# Find the clock each tree root replaces
set functional_clocks [dict create]
dict for {root count} $trees {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} {
        dict set functional_clocks $root none
        continue
    }
    set selected [scan_value [$inst findITerm S]]
    lassign [scan_source [$inst findITerm [expr {$selected ? "A0" : "A1"}]]] functional
    dict set functional_clocks $root $functional
}

# Find the TAP reset that would clear the test mode
lassign [scan_source [$test_mode_register findITerm RESET_B]] tap_reset - tap_inversions
if {[$block findBTerm $tap_reset] eq "NULL"} {
    fail "the test-mode register [$test_mode_register getName] takes its reset from $tap_reset"
} else {
    dict set held_ports $tap_reset [expr {1 - $tap_inversions % 2}]
}

if {$failures} {
    puts "chain_definition: FAIL ($failures problems), no definition written"
    exit 1
}

# Write the definition
set source $database
if {[file type $database] eq "link"} {
    set source [file readlink $database]
}
set strobe_from [expr {$scan_period - $output_latest}]
set strobe_to [expr {$scan_period + $output_earliest}]
set shift_order [join [lreverse [split $instruction_code ""]] ", "]
set file [open $definition_path w]
puts $file "# Roanoke-GME scan chain definition"
puts $file "# Generated by scripts/chain_definition.tcl from $source. Run the script again rather than editing."
puts $file "# Fields are separated by spaces and '#' starts a comment. Instance names are the netlist's flat names"
puts $file "# without Verilog escapes. Positions count flops from 0 at scan_in."
puts $file "#"
puts $file "# Scan mode set-up"
puts $file "# 1. Hold test_clk low, and hold core_rst_n and hresetn low or stop core_clk and hclk, because the clock muxes"
puts $file "#    are not glitch-free."
puts $file "# 2. Reset the TAP (trst_n low, or five tck cycles with tms high), which clears TEST_MODE and BIST_CONTROL."
puts $file "# 3. Load instruction TEST_MODE ($instruction_code), shifting $shift_order into tdi, and update it."
puts $file "# 4. Shift 1 into bit $scan_mode_bit of the $test_mode_length-bit TEST_MODE register and pass Update-DR. Scan mode starts on"
puts $file "#    the rising edge of tck that leaves Update-DR. Keep trst_n high and tms low (Run-Test/Idle) or stop tck, because"
puts $file "#    Test-Logic-Reset clears scan mode."
puts $file "# 5. Raise core_rst_n and hresetn. In scan mode the core registers take core_rst_n directly, without the"
puts $file "#    synchronizer, and the AHB registers take hresetn. core_clk and hclk are ignored, the macro clock gates"
puts $file "#    are forced on and every macro is held idle (A_MEN and A_BIST_MEN low)."
puts $file "# 6. Set scan_en high and shift $longest cycles of test_clk ($scan_period ns). Change scan_en and scan_in between"
puts $file "#    $input_earliest and $input_latest ns after a rising edge of test_clk and strobe scan_out between $strobe_from and $strobe_to ns,"
puts $file "#    counted from the clock's mean arrival at the registers."
puts $file "# 7. Capture with scan_en low for one or more rising edges of test_clk, then shift again."
puts $file "# 8. Leave scan mode with test_clk low, clear TEST_MODE, and reset the core and the fabric."
puts $file "#"
puts $file "# tap <instruction> <code, most significant bit first> <instruction length> <register length> <scan mode bit>"
puts $file "tap TEST_MODE $instruction_code $instruction_length $test_mode_length $scan_mode_bit"
puts $file "# clock <port> <period ns>"
puts $file "clock test_clk $scan_period"
puts $file "# enable <port> <level for shift>"
puts $file "enable scan_en 1"
puts $file "# inputs <earliest ns> <latest ns> after a rising edge of test_clk at the registers, when scan_en and scan_in change"
puts $file "inputs $input_earliest $input_latest"
puts $file "# strobe <earliest ns> <latest ns> after a rising edge of test_clk at the registers, when scan_out is stable"
puts $file "strobe $strobe_from $strobe_to"
puts $file "# hold <port> <level through shift and capture>"
foreach port [lsort [dict keys $held_ports]] {
    puts $file "hold $port [dict get $held_ports $port]"
}
puts $file "# domain <tree root> <functional clock, ignored in scan mode> <scan clock> <flops>"
dict for {root count} $trees {
    puts $file "domain [plain $root] [dict get $functional_clocks $root] test_clk $count"
}
puts $file "# reset <tree root> <pin> <source in scan mode, none when tied off> <active level> <flops>"
foreach key [lsort [dict keys $resets]] {
    lassign $key root pin source active
    puts $file "reset [plain $root] $pin $source $active [dict get $resets $key]"
}
puts $file "# unscanned <tree root> <registers>, kept off the chains"
dict for {root count} $unscanned {
    puts $file "unscanned [plain $root] $count"
}
puts $file "#"
puts $file "# chain <index> <scan_in> <scan_out> <flops> <lockup latches> <inversions from scan_in to scan_out, modulo 2>"
puts $file "# flop <position> <instance> <cell> <tree root> <active edge of test_clk> <inversions from scan_in>"
puts $file "# lockup <position of the flop before it> <instance> <cell> <tree root> <transparent level of test_clk> <inversions>"
set lockup_total 0
foreach entry $chains length $lengths {
    lassign $entry chain end elements inversions
    set lockups [llength [lsearch -all -index 0 $elements lockup]]
    incr lockup_total $lockups
    puts $file "chain $chain scan_in\[$chain\] $end $length $lockups $inversions"
    set position -1
    set places {}
    foreach element $elements {
        lassign $element kind name master root edge polarity
        if {$kind eq "flop"} {
            incr position
            puts $file "flop $position [plain $name] $master [plain $root] $edge $polarity"
        } else {
            puts $file "lockup $position [plain $name] $master [plain $root] $edge $polarity"
            lappend places "$name after flop $position"
        }
    }
    set domains {}
    foreach element $elements {
        set root [plain [lindex $element 3]]
        if {$root ne [lindex $domains end]} {
            lappend domains $root
        }
    }
    set summary [expr {[llength $places] ? ", [join $places {, }]" : ""}]
    puts [format "chain_definition: chain %2d %d flops, %s%s" $chain $length [join $domains " to "] $summary]
}
close $file

puts "chain_definition: $lockup_total lockup latches, [dict size $on_chain] elements on [llength $chains] chains"
dict for {root count} $unscanned {
    puts "chain_definition: $count registers on [plain $root] left off the chains"
}
puts "chain_definition: wrote $definition_path in [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]] s"
puts "chain_definition: PASS"
