# Kit views and corners

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_dir $kit/sg13g2_stdcell
set sram_dir $kit/sg13g2_sram
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set build $::env(BUILD_DIR)
set macro_masters {
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
    RM_IHPSG13_1P_256x64_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Read the physical views once, for the stage that starts from the netlist
proc read_kit_lefs {} {
    global stdcell_dir sram_dir macro_masters
    read_lef $stdcell_dir/lef/sg13g2_tech.lef
    read_lef $stdcell_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
}

# Load slow and fast corners, macros in both
define_corners slow fast
read_liberty -corner slow $stdcell_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $stdcell_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach master $macro_masters {
    read_liberty -corner slow $sram_dir/lib/${master}_slow_1p08V_125C.lib
    read_liberty -corner fast $sram_dir/lib/${master}_fast_1p32V_m55C.lib
}

# Stop on constraints that match nothing
proc read_constraints {file} {
    utl::teeStringBegin
    read_sdc $file
    set log [utl::teeStringEnd]
    set misses [regexp -all -inline -line {^\[WARNING STA-\d+\].*} $log]
    if {[llength $misses]} {
        error "flow: $file has [llength $misses] warnings, first: [lindex $misses 0]"
    }
    puts "flow: read $file"
}

# Proc to follow a clock pin back to its clock mux or port
# Buffers, inverters and clock gates are passed through, so each register gets the tree that it hangs from.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {[string match *clock_mux* [$inst getName]]} {
            return [$inst getName]
        }
        set next ""
        foreach pin {CLK A} {
            set found [$inst findITerm $pin]
            if {$found ne "NULL"} {
                set next $found
                break
            }
        }
        if {$next eq ""} {
            return [$inst getName]
        }
        set iterm $next
    }
    return ""
}
