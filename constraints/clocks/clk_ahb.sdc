# AHB fabric clock

create_clock -name clk_ahb -period $ahb_period [get_ports clk_ahb]
set_clock_uncertainty -setup 0.4 [get_clocks clk_ahb]
set_clock_uncertainty -hold 0.05 [get_clocks clk_ahb]
