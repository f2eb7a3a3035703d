# Link partition, speed grade S150: revision 02's partition closed at 150 MHz.
# Hardened once and placed four times under lsm_top_s150.
kind = "block"
kit = "ihp-sg13g2"
cells = 30000

[limits]
ir_drop_pct = 0.8

# Crossing bounds stay under one core period
[timing]
max_delay_ns = 6.5

[[timing.clock]]
name = "clk_core"
modes = ["func", "mbist"]
period_ns = 6.6667
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Outline at the specification's 52% utilization: S150's own routed cells (205,706 um2) over 52%, plus
# four SRAM footprints, on the 1,233.12 um core width, give the released 146 rows
[[goal]]
figure = "die_area_um2"
max = 695300
