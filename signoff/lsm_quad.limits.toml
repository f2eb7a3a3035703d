# Link partition: four links, comma alignment, 8b/10b decode and capture buffers.
# Hardened once and placed four times under lsm_top.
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


# Outline at the specification's 52% utilization: the routed partition's 205,600 um2 of cells
# over 52%, plus four SRAM footprints, on the 1,233.12 um core width, gives 146 rows
[[goal]]
figure = "die_area_um2"
max = 695300
