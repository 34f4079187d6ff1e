# Slack of the ECO's new outputs

set mode $::env(MODE)
set corner $::env(CORNER)
set ::env(CORNERS) $corner
source flow/kit.tcl
read_db $::env(ECO_DIR)/gme_eco_final.odb
read_spef $::env(SPEF)
read_sdc constraints/gme_$mode.sdc

# Report the worst setup and hold path to each port against its budget
foreach port {hreadyout hresp} {
    foreach delay {max min} {
        set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
        if {![llength $paths]} {
            puts "eco_ports: FAIL no $delay path to $port in $mode at the $corner corner"
            exit 1
        }
        set path [lindex $paths 0]
        puts "eco_ports: $mode $corner $port [dict get {max setup min hold} $delay] slack\
            [format %+.4f [get_property $path slack]] ns from [get_full_name [get_property $path startpoint]]"
    }
}
