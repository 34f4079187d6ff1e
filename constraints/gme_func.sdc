# Roanoke-GME functional constraints

# Core clock
create_clock -name core_clk -period 8.47 [get_ports core_clk]
set_clock_uncertainty -setup 0.2541 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# Fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Select the functional clocks
# The TAP's test-mode register holds scan_mode low outside scan. The value is set at the register's output, so
# it reaches every load behind the placement buffers: both clock muxes, the core reset bypass and the
# macro enables and clock-gate test pins.
set_case_analysis 0 [get_pins -of_objects [get_nets scan_mode] -filter "direction == output"]

# Hold scan off
# scan_en is low outside scan shift and capture.
set_case_analysis 0 [get_ports scan_en]

source constraints/gme_boundary.sdc
source /opt/signoff/sdc.tcl

# West interface: vector ingest and seed output
set west_inputs [get_ports {vec_valid vec_data[*] seed_ready core_rst_n}]
set west_outputs [get_ports {vec_ready seed_valid seed_data[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 3.4 $west_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $west_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3.4 $west_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $west_outputs

# North interface: AHB-Lite slave
set north_inputs [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set north_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay {*}[at_mean_arrival hclk] -max 5.5 $north_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 $north_inputs
set_output_delay {*}[at_mean_arrival hclk] -max 5.5 $north_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 $north_outputs

# South interface: TAP
source constraints/gme_tap.sdc

# South interface: scan
# Chains hold core and fabric registers, so the scan ports carry a budget against both clocks.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival core_clk] -max 3.8115 $scan_inputs
set_input_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_inputs
set_input_delay {*}[at_mean_arrival hclk] -max 4.5 -add_delay $scan_inputs
set_input_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay $scan_inputs
set_output_delay {*}[at_mean_arrival core_clk] -max 3.8115 $scan_outputs
set_output_delay {*}[at_mean_arrival core_clk] -min 0.0 $scan_outputs
set_output_delay {*}[at_mean_arrival hclk] -max 4.5 -add_delay $scan_outputs
set_output_delay {*}[at_mean_arrival hclk] -min 0.0 -add_delay $scan_outputs

# Core and fabric crossings
# Thresholds, status and model words cross by a synchronized request and acknowledge with the data held, so each
# path is bounded by the core period and has no hold check.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# Same bound and reason, fabric to core.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, core to fabric.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
# Asynchronous clocks have no hold relation, fabric to core.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# Core and TAP crossings
# BIST start and test-mode levels enter the core through synchronizers and BIST results are held stable after the
# synchronized done, so each path is bounded by the core period and has no hold check.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks core_clk]
# Same bound and reason, core to TAP.
set_max_delay 8.47 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation, TAP to core.
set_false_path -hold -from [get_clocks tck] -to [get_clocks core_clk]
# Asynchronous clocks have no hold relation, core to TAP.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks tck]
