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

# Check antennas and supplies
check_antennas -report_file $build/reports/route_antennas.rpt
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/gme_route.odb
puts "route: wrote $build/gme_route.odb"
