# Timing view against flat timing

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set reports $::env(VIEWS_REPORTS)
set liberty [expr {[info exists ::env(VIEWS_LIBERTY)] ? $::env(VIEWS_LIBERTY) : "$views/gme_${mode}_$corner.lib"}]
set role [expr {[info exists ::env(COMPARE_ROLE)] ? $::env(COMPARE_ROLE) : "flat"}]
set stem $reports/compare_${mode}_$corner
source flow/eco/views_kit.tcl

# Silence the search's note on clocks without a common period, which it repeats at every search
suppress_msg 1010

# Proc to collect setup and hold arcs of the inputs, one clock at a time
# Each input is launched at the clock's rising edge with no input delay, and its worst check against each edge of
# the clock gives the arc: data delay less capture latency plus setup time, or capture latency plus hold time less
# data delay. The data delay is taken from the path itself, since the arrival of a hold path to a falling edge
# carries the next period. Only paths of one clock are timed at a time, so that no crossing exception of the mode
# applies, as none applies to the unclocked launch from which write_timing_model derives its arcs.
proc input_arcs {inputs} {
    set arcs {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set_input_delay 0 -clock $clock $inputs
        foreach port $inputs {
            set name [get_full_name $port]
            foreach data_edge {rise fall} {
                foreach clock_edge {rise fall} {
                    set ends [find_timing_paths -${data_edge}_from $port -${clock_edge}_to $clock \
                        -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
                    foreach end $ends {
                        if {!([$end is_check] || [$end is_latch_check] || [$end is_gated_clock])
                            || [get_name [get_property $end startpoint_clock]] ne $clock_name} {
                            continue
                        }
                        set path [$end path]
                        set data [expr {[$path arrival] - [[$path start_path] arrival]}]
                        set latency [$end target_clk_delay]
                        set margin [$end margin]
                        if {[$end min_max] eq "max"} {
                            set kind setup
                            set value [expr {$data - $latency + $margin}]
                        } else {
                            set kind hold
                            set value [expr {$latency + $margin - $data}]
                        }
                        set key [list $name $kind $clock_name $clock_edge $data_edge]
                        if {![dict exists $arcs $key] || $value > [dict get $arcs $key]} {
                            dict set arcs $key $value
                        }
                    }
                }
            }
        }
        unset_input_delay -clock $clock $inputs
    }
    return $arcs
}

# Proc to collect clock-to-output delays of the outputs
# Every path that reaches an output carries its launching clock edge in its tag, so one timing pass gives the
# latest and earliest arrival from each edge.
proc output_arcs {outputs} {
    set arcs {}
    sta::find_timing_cmd 1
    foreach port $outputs {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error pin $port] vertices] 0]
        foreach data_edge {rise fall} {
            foreach side {min max} {
                set paths [$vertex path_iterator $data_edge $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) clk_src} [$path tag] -> clock_name mark]} {
                        continue
                    }
                    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set launch [lindex [[get_clocks $clock_name] waveform] [expr {$clock_edge eq "rise" ? 0 : 1}]]
                    set value [expr {[$path arrival] - $launch}]
                    set key [list $name clock_to_output_$side $clock_name $clock_edge $data_edge]
                    if {![dict exists $arcs $key] || [tcl::mathfunc::$side $value [dict get $arcs $key]] == $value} {
                        dict set arcs $key $value
                    }
                }
                $paths finish
            }
        }
    }
    return $arcs
}

# Proc to write arcs to a table in ns
proc write_arcs {path arcs} {
    set file [open $path w]
    dict for {key value} $arcs {
        puts $file [join [list {*}$key [format %.5f [expr {$value * 1e9}]]] \t]
    }
    close $file
}

proc read_arcs {path} {
    set arcs {}
    set file [open $path]
    while {[gets $file line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 6} {
            error "compare_views: unparsed line in $path: $line"
        }
        dict set arcs [lrange $fields 0 4] [lindex $fields 5]
    }
    close $file
    return $arcs
}

# Proc to list the ports of the top that are not clock sources
proc ports_of {direction} {
    set clock_sources {}
    foreach clock [all_clocks] {
        lappend clock_sources {*}[get_full_name [get_property $clock sources]]
    }
    set found {}
    foreach port [get_ports *] {
        if {[get_property $port direction] eq $direction && [get_full_name $port] ni $clock_sources} {
            lappend found $port
        }
    }
    return $found
}

# Time the model in a wrapper
# The wrapper instantiates the model cell with the netlist's ports and takes the flat session's clocks and loads.
if {$role eq "model"} {
    read_liberty $liberty
    read_verilog $stem.wrapper.v
    link_design gme_wrapper
    source $stem.boundary.sdc
    set_clock_uncertainty 0 [all_clocks]
    write_arcs $stem.model.tsv [concat [input_arcs [ports_of input]] [output_arcs [ports_of output]]]
    puts "compare_views: model arcs written"
    exit 0
}

# Read the flat netlist and the corner's parasitics
file mkdir $reports
set start [clock seconds]
read_corner_views $corner
read_verilog $views/gme.v
link_design gme
read_spef $views/gme_$corner.spef
set ::clock_tree_built 1

# Read the mode's constraints as the model was written from them
# write_timing_model sets port delays, port loads and derates aside, and the views script holds back the driving
# cell and load. Here the load stays, so that both sides are timed at the SDC's load, and the clock uncertainty is
# zero on both sides.
read_mode_constraints $::env(VIEWS_SDC_DIR)/gme_$mode.sdc \
    {set_driving_cell set_input_delay set_output_delay set_timing_derate}
set_clock_uncertainty 0 [all_clocks]
puts "compare_views: flat netlist and constraints read in [expr {[clock seconds] - $start}] s"

# Collect the flat arcs
set flat [concat [input_arcs [ports_of input]] [output_arcs [ports_of output]]]
write_arcs $stem.flat.tsv $flat
puts "compare_views: [dict size $flat] flat arcs in [expr {[clock seconds] - $start}] s"

# Write the wrapper and its boundary
# The clocks, their propagation and the port loads are copied from the flat session's own SDC.
write_sdc $stem.flat.sdc
set file [open $stem.flat.sdc]
set statements [split [string map {"\\\n" " "} [read $file]] \n]
close $file
set file [open $stem.boundary.sdc w]
foreach statement $statements {
    if {[regexp {^(create_clock|set_propagated_clock|set_load)\s} $statement]} {
        puts $file $statement
    }
}
close $file
set directions {}
set indices {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
        dict lappend indices $name $index
    }
    dict set directions $name [get_property $port direction]
}
set file [open $stem.wrapper.v w]
puts $file "module gme_wrapper ([join [dict keys $directions] {, }]);"
dict for {name direction} $directions {
    set range ""
    if {[dict exists $indices $name]} {
        set bits [lsort -integer [dict get $indices $name]]
        set range "\[[lindex $bits end]:[lindex $bits 0]\] "
    }
    puts $file "  $direction $range$name;"
}
puts $file "  gme u_gme ([join [lmap name [dict keys $directions] {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

# Time the model in a session of its own
set ::env(COMPARE_ROLE) model
if {[catch {exec sta -no_splash -exit [info script] 2>@1} output]} {
    puts $output
    puts "compare_views: FAIL the model session stopped"
    exit 1
}
puts $output
set model [read_arcs $stem.model.tsv]
set flat [read_arcs $stem.flat.tsv]

# Compare arc by arc
# The difference is the model's value less the flat one. It is pessimistic where positive for setup, hold and the
# latest clock-to-output, and optimistic where positive for the earliest clock-to-output, which the model gives
# from its single arc.
# Input arcs come from the same searches on both sides and differ by the model's rounding, 0.005 ps. A
# clock-to-output table leaves out what the chip's load adds along the wire from the port buffer to the pin, at
# most the wire's resistance times the load: the worst output net of release 1.1 has 111 ohm, so 2.2 ps at 20 fF.
# The tolerance is twice that, rounded up, and lies well under the 22 to 34 ps by which release 1.1's views,
# which counted the load twice, were late.
set tolerance_ps 5.0
set rows {}
set failures 0
foreach key [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $model]]]] {
    lassign $key port kind clock clock_edge data_edge
    set flat_value [expr {[dict exists $flat $key] ? [dict get $flat $key] : "-"}]
    set model_value [expr {[dict exists $model $key] ? [dict get $model $key] : "-"}]
    if {$flat_value eq "-" || $model_value eq "-"} {
        set difference missing
        set over 1
    } else {
        set difference [format %.1f [expr {($model_value - $flat_value) * 1000.0}]]
        set over [expr {abs($difference) > $tolerance_ps}]
    }
    incr failures $over
    lappend rows [list $port $kind $clock $clock_edge $data_edge $flat_value $model_value $difference $over]
}

# Print the table
set line "%-16s %-21s %-9s %-5s %-5s %10s %10s %9s %s"
puts [format $line port arc clock edge data "flat ns" "model ns" "diff ps" ""]
foreach row $rows {
    puts [format $line {*}[lrange $row 0 end-1] [expr {[lindex $row end] ? "OVER" : ""}]]
}

# Print the worst difference of each kind
foreach kind {setup hold clock_to_output_max clock_to_output_min} {
    set worst {}
    set count 0
    foreach row $rows {
        if {[lindex $row 1] ne $kind || [lindex $row 7] eq "missing"} {
            continue
        }
        incr count
        if {$worst eq "" || abs([lindex $row 7]) > abs([lindex $worst 7])} {
            set worst $row
        }
    }
    if {$count} {
        puts "compare_views: $kind, $count arcs, worst [lindex $worst 7] ps at [lindex $worst 0]\
            ([lindex $worst 2] [lindex $worst 3], data [lindex $worst 4])"
    } else {
        puts "compare_views: $kind, no arcs"
    }
}

set missing [llength [lsearch -all -index 7 $rows missing]]
if {$failures || ![llength $rows]} {
    puts "compare_views: FAIL gme_${mode}_$corner against flat timing, $failures of [llength $rows] arcs beyond\
        $tolerance_ps ps or missing on one side ($missing missing), model [file tail $liberty]"
    exit 1
}
puts "compare_views: PASS gme_${mode}_$corner against flat timing, [llength $rows] arcs within $tolerance_ps ps,\
    model [file tail $liberty]"
