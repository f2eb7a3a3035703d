# Bad input for the flat timing check: 3 ns of setup uncertainty on the core clock
set_clock_uncertainty -setup 3.0 [get_clocks clk_core]
