# Detailed routing

source flow/kit.tcl
read_db $build/gme_grt.odb
set block [ord::get_db_block]

# Route the details on Metal2 to Metal5, clocks from Metal3
set_routing_layers -signal Metal2-Metal5 -clock Metal3-Metal5
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Repair the antennas that the detailed routes bring
# The detailed routes differ from the global ones, and 15 nets broke the ratio after the first run, so diodes
# go in beside their gates and the router joins them, three rounds at most.
for {set round 0} {$round < 3} {incr round} {
    if {![repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10]} {
        break
    }
    check_placement -verbose
    global_connect
    detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64 -verbose 1
}
check_antennas -report_file $build/reports/route_antennas.rpt

# Fill the rows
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

# Check the supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/gme_route.odb
puts "route: wrote $build/gme_route.odb"
