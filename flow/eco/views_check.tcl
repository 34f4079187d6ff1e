# Timing view check of one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
source flow/eco/views_kit.tcl
read_corner_views $corner
set library gme_${mode}_$corner
set failures 0

proc verdict {pass text} {
    global failures
    if {$pass} {
        puts "views_check: PASS $text"
    } else {
        puts "views_check: FAIL $text"
        incr failures
    }
}

# Proc to run a reading command and return its warnings
proc warnings_of {command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set log [sta::redirect_string_end]
    if {$failed} {
        puts "views_check: FAIL $command: [string trim $message]"
        exit 1
    }
    return [regexp -all -inline -line {^Warning.*$} $log]
}

# Link the netlist and read the mode's constraints
set warnings [warnings_of {read_verilog $views/gme.v}]
link_design gme
lappend warnings {*}[warnings_of {read_sdc $views/gme_$mode.sdc}]
verdict [expr {[llength $warnings] == 0}] "netlist and gme_$mode.sdc read with [llength $warnings] warnings\
    [lrange $warnings 0 2]"

# Load the timing model
set lib_warnings [warnings_of {read_liberty $views/$library.lib}]
set model [get_lib_cells -quiet $library/gme]
set found [expr {$model ne "" ? "found" : "missing"}]
verdict [expr {[llength $lib_warnings] == 0 && $model ne ""}] \
    "$library.lib read with [llength $lib_warnings] warnings [lrange $lib_warnings 0 2], cell gme $found"
if {$model eq ""} {
    exit 1
}

# Compare the model's pins with the netlist's ports
set model_pins {}
foreach pin [get_lib_pins -of_objects $model] {
    if {![$pin is_bus]} {
        dict set model_pins [get_name $pin] [get_property $pin direction]
    }
}
set mismatched {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {![dict exists $model_pins $name] || [dict get $model_pins $name] ne [get_property $port direction]} {
        lappend mismatched $name
    }
    dict unset model_pins $name
}
verdict [expr {[llength $mismatched] == 0}] "[llength [get_ports *]] netlist ports, [llength $mismatched] missing\
    or turned in the model [lrange $mismatched 0 4]"
verdict [expr {[dict size $model_pins] == 0}] "model signal pins beyond the netlist: [dict keys $model_pins]"

# Check the supply pins in the Liberty text
# OpenSTA reads pg_pin groups without making pins of them, so the groups, the voltage map and each signal pin's
# supplies are read from the file. VDD must stand at the cell library's nominal voltage for the corner.
set file [open $views/$library.lib]
set text [read $file]
close $file
set file [open $platform_dir/lib/[lindex [dict get $corner_views $corner] 0].lib]
set cell_text [read $file 20000]
close $file
regexp {nom_voltage\s*:\s*([0-9.]+)} $cell_text -> cell_voltage
set voltages {}
foreach {whole name value} [regexp -all -inline {voltage_map\s*\(\s*(\w+)\s*,\s*([-0-9.]+)\s*\)} $text] {
    dict set voltages $name $value
}
verdict [expr {[lsort [dict keys $voltages]] eq {VDD VSS} && [info exists cell_voltage]
               && [dict get $voltages VDD] == $cell_voltage && [dict get $voltages VSS] == 0}] \
    "voltage map $voltages against the cell library's [expr {[info exists cell_voltage] ? $cell_voltage : {missing}}] V"
set supply_groups {}
foreach {whole name body} [regexp -all -inline {pg_pin\s*\(\s*"?(\w+)"?\s*\)\s*\{([^\}]*)\}} $text] {
    regexp {pg_type\s*:\s*(\w+)} $body -> type
    regexp {voltage_name\s*:\s*(\w+)} $body -> voltage_name
    dict set supply_groups $name "$type $voltage_name"
}
verdict [expr {$supply_groups eq {VDD {primary_power VDD} VSS {primary_ground VSS}}}] \
    "supply pins $supply_groups"
set plain_supplies [regexp -all -inline {\mpin\s*\(\s*"?VDD"?\s*\)|\mpin\s*\(\s*"?VSS"?\s*\)} $text]
set signal_pins [regexp -all -inline {\mpin\s*\(\s*"[^"]+"\s*\)\s*\{\s*direction} $text]
set related [regexp -all -inline {\mpin\s*\(\s*"[^"]+"\s*\)\s*\{\s*direction\s*:\s*\w+\s*;\s*related_power_pin\s*:\s*VDD\s*;\s*related_ground_pin\s*:\s*VSS\s*;} $text]
verdict [expr {[llength $plain_supplies] == 0 && [llength $signal_pins] == [llength [get_ports *]]
               && [llength $related] == [llength $signal_pins]}] \
    "[llength $signal_pins] signal pins, [llength $related] related to VDD and VSS,\
    [llength $plain_supplies] supplies written as signal pins"

# Index the model's arcs by pin
# Each entry is the arc's role and the pin it is related to, - for a clock tree arc.
set arcs {}
foreach arc_set [$model timing_arc_sets] {
    set from [$arc_set from]
    set related [expr {$from eq "NULL" ? "-" : [$from name]}]
    dict lappend arcs [[$arc_set to] name] [list [$arc_set role] $related]
}

proc has_arc {pin roles related} {
    global arcs
    if {![dict exists $arcs $pin]} {
        return 0
    }
    foreach arc [dict get $arcs $pin] {
        if {[lindex $arc 0] in $roles && [lindex $arc 1] eq $related} {
            return 1
        }
    }
    return 0
}

# Check the clock ports
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        set port [get_full_name $source]
        dict set clock_ports [get_name $clock] $port
        verdict [expr {[has_arc $port {{min clock tree path}} -] && [has_arc $port {{max clock tree path}} -]}] \
            "clock [get_name $clock] on $port has clock tree arcs"
    }
}

# Proc to give the source ports of the clocks that end or start a port's constrained paths
proc path_clocks {direction port side} {
    global clock_ports
    set found {}
    foreach end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set clock [expr {$direction eq "from" ? [$end target_clk] : [get_property $end startpoint_clock]}]
        if {$clock ne "NULL" && $clock ne ""} {
            lappend found [dict get $clock_ports [get_name $clock]]
        }
    }
    return [lsort -unique $found]
}

# Check that every constrained port has its arcs
# The flat netlist under the mode's SDC gives, for each port, the clocks that capture its inputs or launch its
# outputs, and the model needs an arc from each of those clock ports. A port whose every path is held constant or
# left unread has none, and needs none.
set checked 0
set missing {}
set unconstrained {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in [dict values $clock_ports]} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set needs [list setup [path_clocks from $port max] hold [path_clocks from $port min]]
    } else {
        set needs [list {{Reg Clk to Q}} [path_clocks to $port max] {{Reg Clk to Q}} [path_clocks to $port min]]
    }
    set constrained 0
    foreach {roles clocks} $needs {
        foreach clock $clocks {
            set constrained 1
            incr checked
            if {![has_arc $name $roles $clock]} {
                lappend missing "$name:[lindex $roles 0]:$clock"
            }
        }
    }
    if {!$constrained} {
        lappend unconstrained $name
    }
}
verdict [expr {[llength $missing] == 0 && $checked > 0}] \
    "$checked port arcs needed by the flat netlist, [llength $missing] missing [lrange $missing 0 5]"
puts "views_check: [llength $unconstrained] ports without constrained paths in $mode:\
    [join [lrange $unconstrained 0 11] { }][expr {[llength $unconstrained] > 12 ? { ...} : {}}]"

if {$failures} {
    puts "views_check: FAIL $library, $failures checks failed"
    exit 1
}
puts "views_check: PASS $library"
