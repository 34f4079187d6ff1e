# Registers and outputs whose next state or value the patch changes
# AHB ID register value, bits 1:0 of the read data
hrdata[0]
hrdata[1]
# TAP IDCODE version field, captured into the data register
u_tap.data_shift_q[28]
u_tap.data_shift_q[29]
# ERROR response
u_ahb.error_first_q
hreadyout
hresp
