include = "signoff/lsm_top.limits.toml"
design = "design.json"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[files]
synth = "build/lsm_top/1_synth.v"

[[mode]]
name = "func"
sdc = ["constraints/lsm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lsm_top.shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/lsm_top.mbist.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched by location after global placement"

[[macro]]
name = "lsm_quad"
