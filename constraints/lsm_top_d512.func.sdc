# lsm_top_d512, functional mode
# The top's ports, budgets and crossings are revision 02's, so every file it sources is the released one

set lsm_mode func
set core_period 7.2727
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
source constraints/top/crossings.sdc
