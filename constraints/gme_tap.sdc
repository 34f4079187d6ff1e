# Roanoke-GME TAP port budgets

# TAP inputs
# trst_n is timed as a synchronous input on the rising edge, as the integration notes require its release within
# the input budget. The budget then also keeps the release 2.5 ns ahead of the falling edge, on which the instruction,
# BIST control, test-mode and tdo registers act.
set tap_inputs [get_ports {tms tdi trst_n}]
set_input_delay {*}[at_mean_arrival tck] -max 22.5 $tap_inputs
set_input_delay {*}[at_mean_arrival tck] -min 0.0 $tap_inputs

# TAP outputs
# tdo and tdo_en leave on the falling edge and are captured on the next rising edge, which leaves half a period
# less the 45% budget.
set tap_outputs [get_ports {tdo tdo_en}]
set_output_delay {*}[at_mean_arrival tck] -max 22.5 $tap_outputs
set_output_delay {*}[at_mean_arrival tck] -min 0.0 $tap_outputs
