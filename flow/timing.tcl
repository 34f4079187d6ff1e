# Timing by mode

source flow/kit.tcl
set mode $::env(MODE)
read_db $build/gme_$::env(STAGE).odb
read_constraints constraints/gme_$mode.sdc
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Stop on an unconstrained endpoint
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -verbose
set log [utl::teeStringEnd]
if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoints?} $log line verb count] ||
    [regexp -line {(\d+) unconstrained endpoints?} $log line count]} {
    error "timing: $mode has $count unconstrained endpoints"
}

# Report slack
set report $build/reports/timing_${mode}_$::env(STAGE).txt
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    puts [format "timing: %s %s wns %.3f ns, tns %.2f ns" $mode $check $worst $total]
}
