# Crossings between clk_core and clk_ahb, speed grade S150

# Bound every path between the two clocks, both ways, to 6.5 ns from launch to capture, without the trees'
# latency: the bound stays under one core period (6.6667 ns), as 7.0 ns did at 137.5 MHz. The crossings are
# the AHB bridge, whose address and data are held until the toggle has passed a two-stage synchronizer, the
# reset synchronizers and the status the AHB side reads. The core side takes the held fields two core edges
# after the toggle's first synchronizer stage, about 13.3 ns, so the bound keeps held data ahead of its
# synchronized toggle, which a false path would lose.
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay 6.5 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# Drop the hold check across the crossing: the clocks are asynchronous, so no edge pair is meaningful,
# and the synchronizers own the metastability.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
