# Long nets on failing paths

source flow/kit.tcl
read_db $build/gme_select.odb
set ::clock_tree_built 1
read_constraints constraints/gme_func.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Time the routed database on the last pass's extraction
# The nets that the select buffers changed keep placement estimates. The session extracts only after writing its
# database, since extraction drops the router's patches and leaves wires that the detailed router refuses.
remove_fillers
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $build/gme_fix_end_$corner.spef
}
puts "long_nets: before"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Proc to give a net's routed length and the half-perimeter of its pins, in um
proc net_lengths {net} {
    global dbu
    set routed 0.0
    if {[$net getWire] ne "NULL"} {
        utl::teeStringBegin
        report_wire_length -net [get_nets [$net getName]] -detailed_route
        set report [utl::teeStringEnd]
        if {![regexp {wire length: ([\d.]+)um} $report line routed]} {
            error "long_nets: no routed length for [$net getName]"
        }
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
    }
    if {[llength $xs] == 0} {
        return [list $routed 0.0]
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
        - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    return [list $routed $span]
}

# Find the long nets
# A net on a failing setup path counts when its wire is more than twice its pins' half-perimeter and 100 um longer.
# On this outline the last pass can leave a gate above the hypothesis memory driving a load below it, and the route
# then runs round the macro. Rerouting such a net gives the same route, so it is buffered at its driver instead.
set long_nets [dict create]
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 200 -endpoint_path_count 1] {
    foreach ref [get_property $path points] {
        set pin [get_property $ref pin]
        if {[get_property $pin direction] ne "output"} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $long_nets [$net getName]]} {
            continue
        }
        lassign [net_lengths $net] routed span
        if {$routed > 2.0 * $span && $routed > $span + 100.0} {
            dict set long_nets [$net getName] $iterm
            puts [format "long_nets: %s routed %.1f um for pins %.1f um apart, on the path to %s" [$net getName] \
                $routed $span [get_full_name [get_property $path endpoint]]]
        }
    }
}
puts "long_nets: [dict size $long_nets] long nets on failing paths"

# Buffer each long net at its driver and route the changed nets again
# The global router plans their guides incrementally over the routed design, and the detailed router keeps every
# other wire.
if {[dict size $long_nets] > 0} {
    global_route -start_incremental
    set changed [dict create]
    set count 0
    dict for {name iterm} $long_nets {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        insert_buffer -net [get_nets $name] -buffer_cell sg13g2_buf_8 -location [list $x $y] \
            -buffer_name long_net_drive_$count
        foreach net [list [$iterm getNet] [$block findNet $name]] {
            dict set changed [$net getName] $net
        }
        incr count
    }
    detailed_placement
    check_placement -verbose
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $build/reports/long_nets_drc.rpt -droute_end_iter 64 -verbose 1
    dict for {name net} $changed {
        lassign [net_lengths $net] routed span
        puts [format "long_nets: %s now routed %.1f um for pins %.1f um apart" $name $routed $span]
    }
}

# Fill and check
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
filler_placement $fillers
global_connect
check_antennas -report_file $build/reports/long_nets_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS
write_db $build/gme_long_nets.odb
puts "long_nets: wrote $build/gme_long_nets.odb"

# Report the result on fresh parasitics
extract_by_corner $build/gme_long_nets_end.spef
puts "long_nets: after"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
lift_case_analysis {scan_mode 0 scan_en 0}
report_check_types -max_slew -max_capacitance -violators
hold_case_analysis {scan_mode 0 scan_en 0}
