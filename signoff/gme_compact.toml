include = "signoff/gme_compact.limits.toml"

# The compact derivative
# The design is the source copy that make source writes, with the bench patch applied, and the layout is the
# derivative's own flow in build/compact.
design = "build/source/design.json"

# Double every tool's time-out, for 46,000 cells and 13 macros
patience = 2

# Run choices
# flow is the folder of the flow's outputs, and stage picks the database that the layout checks read, so that a run
# on an earlier stage or on a saved copy needs only -D.
# power_run picks the bench run whose activity gives power, and power_from and power_to the figures that bound its
# window. The parallel BIST run of all 13 macros is the heavier one (88.6 mW against 46.1 mW for the sustained verify
# workload on the routed database of commit 16c7ce8, scripts/power_runs.py), so it sets the power for the drop.
[vars]
flow = "build/compact"
stage = "gme_final"
power_run = "test=mbist"
power_from = "mbist_start_ns"
power_to = "mbist_end_ns"

[files]
synth = "$flow/gme_synth.v"
odb = "$flow/$stage.odb"
gds = "$flow/gme_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/gme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gme_mbist.sdc"]

# Memories
# The bench replaces the kit's model of the field bank macro with one that can plant a fault, so gate simulation
# and power use it too.
[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
model = ["build/source/tb/gme_sram_fault_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Power
# Each rail's only block pins are its six TopMetal1 taps, three on the north edge and three on the south edge, which
# the power grid script places and the floorplan check counts, so the drop is taken from those pins.
[power]
workload = "$power_run"
from_ns = "$power_from"
to_ns = "$power_to"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are replaced by scan flops after the floorplan and chained after placement, so the synthesized netlist has plain flops and scan ports that drive and read nothing"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches hold the last bit of a chain's clock tree where the chain passes to another tree"

[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "hsize", "htrans[0]", "hwdata[12]", "hwdata[13]", "hwdata[14]", "hwdata[15]",
    "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]",
    "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "every AHB access is a word access to a register of at most 12 bits, so the byte offset, HSIZE, HTRANS[0] and the upper write data are not used"

# Core reset
# Its release passes two stages on the core clock. In scan mode the core reset follows the port directly, so that
# the synchronizer's stages shift like any other flop, and the tester releases it against the scan clock.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func", "mbist"]
reason = "asserted asynchronously and released through the two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["core_rst_n"]
modes = ["shift"]
reason = "in scan mode the port bypasses the reset synchronizer and acts directly on every core register, and its release is timed against the scan clock"

# Thresholds, fabric to core
[[crossing]]
scheme = "synchroniser"
from = ["threshold_request"]
reason = "threshold transfer request, synchronized in two stages on the core clock"

[[crossing]]
scheme = "synchroniser"
from = ["threshold_acknowledge"]
reason = "threshold transfer acknowledge, synchronized in two stages on the fabric clock"

[[crossing]]
scheme = "qualified"
from = ["threshold_data"]
reason = "held stable by the fabric while the request is high, and captured on the synchronized request"

# Model, core to fabric
[[crossing]]
scheme = "synchroniser"
from = ["model_request"]
reason = "model transfer request, synchronized in two stages on the fabric clock"

[[crossing]]
scheme = "synchroniser"
from = ["model_acknowledge"]
reason = "model transfer acknowledge, synchronized in two stages on the core clock"

[[crossing]]
scheme = "qualified"
from = ["model_data"]
reason = "held stable by the core while the request is high, and captured on the synchronized request"

# Memory BIST control, TAP to core
[[crossing]]
scheme = "synchroniser"
from = ["bist_run"]
reason = "BIST run bit, synchronized in two stages on the core clock"

[[crossing]]
scheme = "qualified"
from = ["bist_port_select"]
reason = "port select, held stable while the run bit is high and taken on the synchronized rise of the run bit"

# Memory BIST status, core to TAP
[[crossing]]
scheme = "synchroniser"
from = ["bist_done"]
reason = "BIST done, synchronized in two stages on the TAP clock"

[[crossing]]
scheme = "qualified"
from = ["u_memories.u_*.bist_fail", "bist_fail_address"]
reason = "fail flags and first failing addresses, held stable after done and captured only behind the synchronized done"

# Test mode, TAP to every domain
[[crossing]]
scheme = "static"
from = ["scan_mode*"]
reason = "the test-mode bit changes only while the scanned domains are in reset or stopped"
