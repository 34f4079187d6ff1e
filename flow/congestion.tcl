# Global route for congestion

source flow/kit.tcl
read_db $build/gme_stitch.odb
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
set_kit_rc
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Reserve capacity by layer
# Metal2 gives up the most, because the macros' pins and the cells' pin access crowd it.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

utl::teeFileBegin $build/reports/congestion.txt
global_route -allow_congestion -verbose -congestion_report_file $build/reports/congestion.rpt
utl::teeFileEnd
puts "congestion: wrote $build/reports/congestion.txt"
