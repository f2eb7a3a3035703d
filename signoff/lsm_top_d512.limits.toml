# Link spy-and-capture monitor, derivative D512: revision 02 with 512-word capture buffers, top level
# with four lsm_quad_d512 partitions, spine and south strip, at 137.5 MHz.
# The outline goal joins once the first D512 layout has fixed it.
kind = "block"
kit = "ihp-sg13g2"
cells = 24000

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

# AHB-Lite register port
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

# Full 512-word window from all 16 links, first TVALID to the TLAST handshake, TREADY high:
# 4 + 16 x (1 + 768) + 1 = 12,309 beats, and 41 cycles for link changes (the 6,200 bound left 35)
[[goal]]
figure = "bench_drain_cycles"
max = 12350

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
