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

# Set the TopMetal1 strap pattern of the core grid
# Straps of each net stand at this pitch from the offset, the other net's halfway between, centres measured from the
# core's west edge. The floorplan keeps the edge pins out of their columns.
set topmetal_width 10.0
set topmetal_pitch 75.6
set topmetal_offset 18.9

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
# A timing view is written with one corner alone, so CORNERS can name one.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] stdcell_view macro_view
    read_liberty -corner $corner $stdcell_dir/lib/$stdcell_view.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $sram_dir/lib/$master$macro_view.lib
    }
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

# Proc to string repeaters from a net's driver to one load along a path of corners
# The repeaters go in from the load backwards, one for each spacing of the path's length.
proc add_repeaters {load_pin corners spacing prefix} {
    set length 0.0
    set steps {}
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
        lappend steps [list $from $to $step]
        set length [expr {$length + $step}]
    }
    set count [expr {max(0, int(ceil($length / $spacing)) - 1)}]
    for {set index $count} {$index >= 1} {incr index -1} {
        set along [expr {$length * $index / ($count + 1)}]
        foreach step $steps {
            lassign $step from to size
            if {$along <= $size} {
                set fraction [expr {$size > 0 ? $along / $size : 0.0}]
                set point [list [expr {[lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $fraction}] \
                    [expr {[lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $fraction}]]
                break
            }
            set along [expr {$along - $size}]
        }
        set net [get_nets -of_objects [get_pins $load_pin]]
        insert_buffer -buffer_cell sg13g2_buf_16 -net $net -load_pins [get_pins $load_pin] -location $point \
            -buffer_name ${prefix}_$index
        set load_pin ${prefix}_$index/A
    }
    return $count
}

# Proc to give a pin's clock latency at the slow corner in ns
proc slow_latency {pin_name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    if {[dict size $found] != 1 || ![dict exists [lindex $found 1] slow]} {
        error "flow: no single clock latency at $pin_name: $found"
    }
    return [sta::time_sta_ui [dict get [lindex $found 1] slow]]
}
