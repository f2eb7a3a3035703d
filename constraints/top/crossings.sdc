# Crossings between clk_core and clk_ahb

# Bound every path between the two clocks, both ways, to the specification's 7.0 ns from launch to capture,
# without the trees' latency. The crossings are the AHB bridge, whose address and data are held until the
# toggle has passed a two-stage synchronizer, the reset synchronizers and the status the AHB side reads.
# The bound keeps held data ahead of its synchronized toggle, which a false path would lose.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]

# Drop the hold check across the crossing: the clocks are asynchronous, so no edge pair is meaningful,
# and the synchronizers own the metastability.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
