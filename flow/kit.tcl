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
# A timing view is written with one corner alone, so CORNERS can name one. The cells are timed with the platform's
# Liberty (revision 0.1.3), which sign-off reads, and not with the kit's newer revision 0.1.4: on the same routed
# database and parasitics the newer tables read the worst setup path 0.286 ns slower (runs/timing_correlation.rst).
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {slow fast}}]
set corner_views {
    slow {sg13g2_stdcell_slow_1p08V_125C _slow_1p08V_125C}
    fast {sg13g2_stdcell_fast_1p32V_m40C _fast_1p32V_m55C}
}
define_corners {*}$corners
foreach corner $corners {
    lassign [dict get $corner_views $corner] stdcell_view macro_view
    read_liberty -corner $corner $platform_dir/lib/$stdcell_view.lib
    foreach master $macro_masters {
        read_liberty -corner $corner $sram_dir/lib/$master$macro_view.lib
    }
}

# Wire parasitics by corner
# The platform's setRC.tcl gives each via 2 ohms, a tenth of the technology LEF's RESISTANCE, and writes that into
# the database's technology, which extraction reads. The cut layers get the LEF's figures back after it, so that
# estimates and extraction count the vias as the sign-off extraction does. That extraction also scales capacitance
# by corner (its slow SPEF carries a capacitance unit of 1.12 pF, its fast one 0.88 pF), and so do the estimates
# and extractions here.
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set capacitance_scales {slow 1.12 typ 1.0 fast 0.88}

# Proc to set the kit's wire and via parasitics at each loaded corner
# Each layer and wire setting of the platform's file is repeated for each corner with its capacitance scaled.
proc set_kit_rc {} {
    global platform_dir cut_resistances capacitance_scales corners
    set file [open $platform_dir/setRC.tcl]
    set settings [split [read $file] "\n"]
    close $file
    set count 0
    foreach line $settings {
        set words [regexp -inline -all {\S+} $line]
        if {[lindex $words 0] ni {set_layer_rc set_wire_rc}} {
            continue
        }
        foreach corner $corners {
            set scaled $words
            set at [lsearch -exact $scaled -capacitance]
            if {$at >= 0} {
                lset scaled [expr {$at + 1}] [expr {[lindex $scaled $at+1] * [dict get $capacitance_scales $corner]}]
            }
            {*}$scaled -corner $corner
        }
        incr count
    }
    if {$count < 10} {
        error "flow: read only $count parasitic settings from $platform_dir/setRC.tcl"
    }
    dict for {layer ohms} $cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        if {$layer ne "Cont"} {
            foreach corner $corners {
                set_layer_rc -via $layer -resistance [expr {$ohms / 1000.0}] -corner $corner
            }
        }
    }
}

# Proc to take clock wire parasitics from Metal3 and Metal4 at each loaded corner
proc set_clock_wire_rc {} {
    global corners
    foreach corner $corners {
        set_wire_rc -clock -layers {Metal3 Metal4} -corner $corner
    }
}

# Proc to write a SPEF with the capacitance unit of a corner
# Only the header's unit changes, as in the sign-off extraction.
proc scale_spef {raw corner scaled} {
    global capacitance_scales
    set in [open $raw r]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+1\s+PF\s*$} $line]} {
            puts $out "*C_UNIT [dict get $capacitance_scales $corner] PF"
            set found 1
            break
        }
        puts $out $line
    }
    if {!$found} {
        close $in
        close $out
        error "flow: $raw has no capacitance unit of 1 PF to scale"
    }
    fcopy $in $out
    close $in
    close $out
}

# Proc to extract the routed wires and read them at each loaded corner, scaled
proc extract_by_corner {raw} {
    global platform_dir corners
    extract_parasitics -ext_model_file $platform_dir/IHP_rcx_patterns.rules
    write_spef $raw
    foreach corner $corners {
        set scaled [file rootname $raw]_$corner.spef
        scale_spef $raw $corner $scaled
        read_spef -corner $corner $scaled
    }
}

# Proc to repair slew, capacitance and fanout on every net with margin
# The resizer leaves nets that are constant under case analysis alone. Functional mode holds scan_mode and scan_en
# at 0, and shift mode holds scan_mode at 1, so the test-mode net (10 ns of slew across the die) and the scan-enable
# tree (5,500 loads) would be repaired in one mode at most. Every case analysis of the mode is lifted for the repair
# and set again after it, so each net is repaired for the mode in which it switches. The margins cover routes that
# come out longer than the estimate; the routed ECO database without them left 23 pins over slew and 25 over
# capacitance at the slow corner. The routed stages pass a wider margin: with 20% on the global routes, extraction
# still read up to 344 fF against 300 and 2.58 ns against 2.51 (runs/parasitics_by_corner.rst).
proc repair_design_all {mode {margin 20}} {
    set held [dict get {func {scan_mode 0 scan_en 0} shift {scan_mode 1}} $mode]
    lift_case_analysis $held
    repair_design -slew_margin $margin -cap_margin $margin
    hold_case_analysis $held
}

# Procs to lift and set again the case analysis of a mode
# The test-mode bit is held at its register's output, so that its value reaches every load behind the placement
# buffers; scan_en is held at its port.
proc case_analysis_pin {name} {
    if {$name eq "scan_mode"} {
        return [get_pins -of_objects [get_nets scan_mode] -filter "direction == output"]
    }
    return [get_ports $name]
}
proc lift_case_analysis {held} {
    dict for {name value} $held {
        unset_case_analysis [case_analysis_pin $name]
    }
}
proc hold_case_analysis {held} {
    dict for {name value} $held {
        set_case_analysis $value [case_analysis_pin $name]
    }
}

# Proc to take out the rebuffer chains that setup repair leaves
# repair_timing strings single-strength rebuffer cells along side paths and then stops on them. remove_buffers with
# no argument strips every buffer, the clock trees too, so it is called only with a list that is not empty.
proc remove_rebuffers {stage} {
    set rebuffers {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match rebuffer* [$inst getName]]} {
            lappend rebuffers [$inst getName]
        }
    }
    puts "$stage: removing [llength $rebuffers] rebuffer cells"
    if {[llength $rebuffers]} {
        remove_buffers {*}$rebuffers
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
        # insert_buffer appends a number to the name that it is given, so the new repeater is found as the driver
        # of the load's net. Taking the name as given left every repeater but the one nearest the load out.
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $load_pin]] -filter "direction == output"]
        set repeater [expr {[llength $drivers] == 1 ? [get_full_name [get_cells -of_objects $drivers]] : ""}]
        if {![string match ${prefix}_${index}* $repeater]} {
            error "flow: no repeater ${prefix}_$index ahead of $load_pin (driver '$repeater')"
        }
        set load_pin $repeater/A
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

# Proc to clear the rows beside a macro edge where the row's NWell faces the macro
# The SRAMs' own NWell reaches 0.225 um past their edge and a row's NWell 0.39 um past the row, so a row whose NWell
# side lies within 2.42 um of a macro leaves less than the 1.8 um of PWell that rule NW.b1 asks between them. R0
# rows carry their NWell on the north half and MX rows on the south half. The cut reaches 3 um past each end of the
# macro: cut at the macro's own width, the row's NWell ends left two markers at the macro's corners. Placement calls
# this after global placement: with the row cut in the floorplan, timing-driven global placement stopped in its
# resizer (RSZ-2008).
proc clear_nwell_rows {stage} {
    set block [ord::get_db_block]
    set reach [expr {round(2.42 * [$block getDefUnits])}]
    set overhang [expr {round(3.0 * [$block getDefUnits])}]
    set cuts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set macro [$inst getBBox]
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {[$box xMin] >= [$macro xMax] || [$box xMax] <= [$macro xMin]} {
                continue
            }
            set above [expr {[$row getOrient] eq "MX" && [$box yMin] >= [$macro yMax] &&
                             [$box yMin] - [$macro yMax] < $reach}]
            set below [expr {[$row getOrient] eq "R0" && [$box yMax] <= [$macro yMin] &&
                             [$macro yMin] - [$box yMax] < $reach}]
            if {$above || $below} {
                lappend cuts [list [$inst getName] [expr {[$macro xMin] - $overhang}] [$box yMin] \
                    [expr {[$macro xMax] + $overhang}] [$box yMax]]
            }
        }
    }
    foreach cut $cuts {
        set box [lrange $cut 1 end]
        odb::dbBlockage_create $block {*}$box
        cut_rows_in {*}$box
        puts "$stage: row cleared along [lindex $cut 0] for NWell spacing"
    }
}
