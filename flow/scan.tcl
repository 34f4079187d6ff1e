# Scan replacement

source flow/kit.tcl
read_db $build/gme_floorplan.odb

# Count flops before replacement
proc count_masters {pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}
puts "scan: [count_masters sg13g2_dfrbp*] flops, [count_masters sg13g2_sdf*] scan flops before replacement"

# Keep the TAP out of scan
# The TAP controller, its instruction register and its test-mode register must hold the test mode through shift, so
# every register on the tck tree keeps its plain flop. Synthesis names some of them after top-level nets.
set tap_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    set clock [$inst findITerm CLK]
    if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [clock_root $clock] eq "tck"} {
        $inst setDoNotTouch 1
        lappend tap_flops $inst
    }
}

# Replace flops by their scan twins
# scan_replace must run before the power grid exists, because on this kit it crashes afterwards.
set_dft_config -max_chains 16 -clock_mixing clock_mix
scan_replace
foreach inst $tap_flops {
    $inst setDoNotTouch 0
}
puts "scan: [llength $tap_flops] TAP flops left unscanned"
puts "scan: [count_masters sg13g2_dfrbp*] flops, [count_masters sg13g2_sdf*] scan flops after replacement"

write_db $build/gme_scan.odb
puts "scan: wrote $build/gme_scan.odb"
