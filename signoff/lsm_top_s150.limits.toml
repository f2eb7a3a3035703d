# Link spy-and-capture monitor, speed grade S150: revision 02's top level closed at 150 MHz,
# four lsm_quad_s150 partitions, spine and south strip.
# The neighbors' port budgets stay at the specification's figures in ns.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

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
name = "clk_ahb"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

# Raw links from the deserializers
[[timing.port]]
name = "rx_*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 10

# Timing word from the timing neighbor
[[timing.port]]
name = "tmg_*"
modes = ["func", "mbist"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Decoded links to the trigger algorithm block
[[timing.port]]
name = "dec_*"
modes = ["func", "mbist"]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

# AXI4-Stream readout to DAQ
[[timing.port]]
name = "daq_*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 10

# AHB-Lite register port, on the unchanged 50 MHz fabric clock
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan shift: every port against the 25 MHz shift clock
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10

# Test and status pins in the functional and BIST modes
[[timing.port]]
name = "*"
modes = ["func", "mbist"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Full window from all 16 links, first TVALID to the TLAST handshake, TREADY high
[[goal]]
figure = "bench_drain_cycles"
max = 6200

# Raw word in to decoded word out, largest over links and runs
[[goal]]
figure = "bench_max_link_latency_cycles"
max = 5

[[goal]]
figure = "link_latency_spread"
value = "bench_max_link_latency_cycles - bench_min_link_latency_cycles"
max = 0

# Trigger match to freeze at every link before the offset, largest over links and runs
[[goal]]
figure = "bench_max_freeze_latency_cycles"
max = 4

[[goal]]
figure = "freeze_latency_spread"
value = "bench_max_freeze_latency_cycles - bench_min_freeze_latency_cycles"
max = 0

# Outline: four S150 partitions at their 52% outline stacked in the channels, the spine and the south strip
[[goal]]
figure = "die_area_um2"
max = 4235000
