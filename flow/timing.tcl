# Timing by mode

source flow/kit.tcl
set mode $::env(MODE)
set stage $::env(STAGE)
read_db $build/gme_$stage.odb

# Propagate the clocks once the tree is built, so that port budgets follow it
if {$stage ne "stitch"} {
    set ::clock_tree_built 1
}
read_constraints constraints/gme_$mode.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
set_clock_wire_rc

# Take parasitics from placement, or extract them from the routed wires with the kit's rules
if {$stage in {route eco final}} {
    extract_by_corner $build/gme_${stage}_$mode.spef
} else {
    estimate_parasitics -placement
}

# Stop on an unconstrained endpoint
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -verbose
set log [utl::teeStringEnd]
if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoints?} $log line verb count] ||
    [regexp -line {(\d+) unconstrained endpoints?} $log line count]} {
    error "timing: $mode has $count unconstrained endpoints"
}

# Report slack
set report $build/reports/timing_${mode}_$stage.txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach {check side} {setup max hold min} {
    foreach corner {slow fast} {
        set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
        set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
        puts [format "timing: %s %s %s wns %.3f ns, tns %.2f ns" $mode $check $corner $worst $total]
    }
}

# Report the clock trees at the slow corner
if {$stage ne "stitch"} {
    report_clock_skew -digits 3 >> $report
    report_clock_latency -digits 3 >> $report
}
