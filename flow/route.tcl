# Detailed routing

source flow/kit.tcl
read_db $build/gme_grt.odb
set block [ord::get_db_block]

# Fill the rows before routing
# Plain fill only, since the kit's decap cells break the Metal1 spacing rule M1.b.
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
check_placement -verbose

# Route the details on Metal2 to Metal5, clocks from Metal3
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair antennas on the detailed routes
# A few detailed routes come out longer than their global routes and pass what the diodes of the global routing
# stage cover. Each round takes out the fill, adds diodes beside the failing gates, fills again and reroutes the
# changed nets. On the frozen outline the count went from 21 nets to 5 and then 0.
set rounds 0
while {[check_antennas] && $rounds < 4} {
    remove_fillers
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10
    filler_placement $fillers
    global_connect
    check_placement -verbose
    detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
    incr rounds
    puts "route: antenna repair round $rounds done"
}

# Check antennas and supplies
check_antennas -report_file $build/reports/route_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/gme_route.odb
puts "route: wrote $build/gme_route.odb"
