# Route the changed nets of the patched database

source flow/kit.tcl
set eco $::env(ECO_DIR)
read_db $eco/gme_eco_placed.odb
set block [ord::get_db_block]
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5

# Read the nets to route
set changed {}
set list [open $eco/eco_changes.txt]
while {[gets $list line] >= 0} {
    if {[regexp {^net (.+)$} $line match name]} {
        lappend changed $name
    }
}
close $list
puts "eco_route: [llength $changed] changed nets to route"

# Plan guides with a full global route; the detailed router keeps the standing wires and routes the changed nets
# An incremental global route (global_route -start_incremental and -end_incremental around the changed nets) was
# tried on the release database first: the detailed router then stayed at 18 violations from its 28th to its 50th
# iteration, while the full global route reached zero in six (runs/eco_release_1_2.rst).
set start_insts [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] 1
}
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.1
global_route -congestion_iterations 50

# Route, fill and repair antennas
file mkdir $eco/reports
set fillers {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[string match sg13g2_fill_* [$master getName]]} {
            lappend fillers [$master getName]
        }
    }
}
detailed_route -output_drc $eco/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
filler_placement $fillers
global_connect
set rounds 0
while {[check_antennas] && $rounds < 3} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fillers
    global_connect
    detailed_route -output_drc $eco/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
}
check_antennas -report_file $eco/reports/antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# Name the antenna diodes that the repair added like every other new cell
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name] && ![[$inst getMaster] isFiller]} {
        $inst rename eco12_$name
        puts "eco_route: added [$inst getName]"
    }
}
write_db $eco/gme_eco_routed.odb
puts "eco_route: wrote $eco/gme_eco_routed.odb"
