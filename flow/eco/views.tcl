# Timing view of one mode at one corner

set mode $::env(MODE)
set corner $::env(CORNER)
set views $::env(VIEWS_DIR)
set constraints $::env(VIEWS_SDC_DIR)/gme_$mode.sdc
source flow/eco/views_kit.tcl
read_corner_views $corner
read_db $::env(VIEWS_DB)

# Read the corner's parasitics ahead of the constraints
# The SDC takes each port budget against a register near the clock tree's mean latency when it is read, so the
# extracted wires must be there by then.
read_spef $views/gme_$corner.spef
set ::clock_tree_built 1

# Read the mode's constraints without the boundary driving cell and load
# The chip times its own driver, so the driving cell stays out of every arc, as in release 1.1. The load stays out
# too. write_timing_model sets a port's load aside only after the design has been timed with it, so the arrival
# that a clock-to-output table starts from keeps the load while the table adds it again. With the 20 fF of the
# SDC, release 1.1's clock-to-output arcs came out 22 to 34 ps later than flat timing at the same load.
set held [read_mode_constraints $constraints {set_driving_cell set_load}]

# Write the timing model
set lib_path $views/gme_${mode}_$corner.lib
write_timing_model -library_name gme_${mode}_$corner -cell_name gme $lib_path

# Turn VDD and VSS into supply pins
# write_timing_model writes the block's supply terminals as plain inputs. They become pg_pin groups with the
# corner's voltage, which the model takes from the cell Liberty, and every signal pin names them as its supplies.
set file [open $lib_path]
set text [read $file]
close $file
if {![regexp {\n(\s*)nom_voltage\s*:\s*([0-9.]+)\s*;} $text -> indent voltage]} {
    error "views: $lib_path has no nom_voltage"
}
regsub {\n\s*nom_voltage\s*:[^\n]*} $text \
    "&\n${indent}voltage_map (VDD, $voltage);\n${indent}voltage_map (VSS, 0.0);" text
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\\s*direction : input;\\s*capacitance : \[0-9.\]+;\\s*\\}"
    set group "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}"
    if {[regsub $pattern $text $group text] != 1} {
        error "views: $lib_path has no plain input pin $supply to turn into a supply pin"
    }
}
set signals [regsub -all {\n(\s*)(pin\("[^"]+"\) \{\n\s*direction : (?:input|output|inout);)} $text \
    "\n\\1\\2\n\\1  related_power_pin : VDD;\n\\1  related_ground_pin : VSS;" text]
set file [open $lib_path w]
puts -nonewline $file $text
close $file
puts "views: wrote $lib_path, supplies VDD at $voltage V and VSS, $signals signal pins related to them"

# Write the mode's constraints as resolved on the layout, at the timing corner
if {$corner eq "slow"} {
    foreach call $held {
        {*}$call
    }
    write_sdc $views/gme_$mode.sdc
    puts "views: wrote $views/gme_$mode.sdc"
}
