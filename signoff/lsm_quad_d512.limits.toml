# Derivative D512, link partition: four links, comma alignment, 8b/10b decode and 512-word capture
# buffers (RM_IHPSG13_1P_512x64_c2_bm_bist). Hardened once and placed four times under lsm_top_d512.
# The outline goal joins once the first D512 layout has fixed it; until then the utilization band holds it.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 0.8

[timing]
max_delay_ns = 7.0

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 7.2727
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

