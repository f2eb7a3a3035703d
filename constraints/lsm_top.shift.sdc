# lsm_top, scan shift

set lsm_mode shift
set core_period 40.0
set ahb_period 40.0

source constraints/clocks/clk_core.sdc
source constraints/clocks/clk_ahb.sdc
source constraints/clocks/derates.sdc
source constraints/top/boundary.sdc

# Hold scan enable and test mode high, so every flip-flop shifts from SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

source constraints/top/links.sdc
source constraints/top/timing_word.sdc
source constraints/top/readout.sdc
source constraints/top/ahb.sdc
source constraints/top/test.sdc
source constraints/top/crossings.sdc
