# Roanoke-GME scan shift constraints

# Scan clock
create_clock -name test_clk -period 40.0 [get_ports test_clk]
set_clock_uncertainty -setup 1.2 [get_clocks test_clk]
set_clock_uncertainty -hold 0.05 [get_clocks test_clk]

# TAP clock
create_clock -name tck -period 50.0 [get_ports tck]
set_clock_uncertainty -setup 1.5 [get_clocks tck]
set_clock_uncertainty -hold 0.05 [get_clocks tck]

# Select the scan clock
# The TAP's test-mode register holds scan_mode high through shift and capture. The value is set at the register's output, so
# it reaches every load behind the placement buffers: both clock muxes, the core reset bypass and the
# macro enables and clock-gate test pins.
set_case_analysis 1 [get_pins -of_objects [get_nets scan_mode] -filter "direction == output"]

source constraints/gme_boundary.sdc
source /opt/signoff/sdc.tcl

# Functional ports during shift
# scan_en stays free, so this mode times shift and capture, core to fabric included.
set functional_inputs [get_ports {vec_valid vec_data[*] seed_ready core_rst_n hclk hresetn hsel haddr[*] htrans[*] hwrite
    hsize[*] hwdata[*] hready}]
set functional_outputs [get_ports {vec_ready seed_valid seed_data[*] hreadyout hresp hrdata[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 18.0 $functional_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0.0 $functional_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 18.0 $functional_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0.0 $functional_outputs

# South interface: TAP
source constraints/gme_tap.sdc

# South interface: scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay {*}[at_mean_arrival test_clk] -max 18.0 $scan_inputs
set_input_delay {*}[at_mean_arrival test_clk] -min 0.0 $scan_inputs
set_output_delay {*}[at_mean_arrival test_clk] -max 18.0 $scan_outputs
set_output_delay {*}[at_mean_arrival test_clk] -min 0.0 $scan_outputs

# Scan and TAP crossings
# Test-mode bits are static through shift and BIST results are held stable, so each path is bounded by the scan
# clock's period and has no hold check.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks test_clk]
# Same bound and reason, scan domains to TAP.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks tck]
# Asynchronous clocks have no hold relation, TAP to scan domains.
set_false_path -hold -from [get_clocks tck] -to [get_clocks test_clk]
# Asynchronous clocks have no hold relation, scan domains to TAP.
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks tck]
