include = "signoff/lsm_quad.limits.toml"
design = "designs/lsm_quad.json"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"
