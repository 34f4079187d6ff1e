# Roanoke-GME memory BIST constraints

# Clocks, ports and crossings as in functional mode
source constraints/gme_func.sdc
