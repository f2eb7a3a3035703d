# lsm_top, speed grade S150, functional mode
# The period and the crossing bound are S150's; the clock, derate and boundary files and the port budgets
# are the released ones, since the specification's budgets are in ns and stay at S150 (physical design
# guide, Speed grade S150).

set lsm_mode func
set core_period 6.6667
set ahb_period 20.0

source constraints/clocks/clk_core.sdc
source constraints/clocks/clk_ahb.sdc
source constraints/clocks/derates.sdc
source constraints/top/boundary.sdc

# Hold scan, test mode and BIST start low for functional traffic
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports mbist_en]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

source constraints/top/links.sdc
source constraints/top/timing_word.sdc
source constraints/top/readout.sdc
source constraints/top/ahb.sdc
source constraints/top/test.sdc
source constraints/s150/crossings.sdc
