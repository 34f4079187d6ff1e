include = "signoff/gme.limits.toml"
design = "design.json"

[files]
synth = "build/flow/gme_synth.v"
odb = "build/flow/gme_stitch.odb"

[[mode]]
name = "func"
sdc = ["constraints/gme_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gme_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/gme_mbist.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "chains are stitched after placement, so the scan ports drive and read nothing in the synthesized netlist"
