# lsm_quad, speed grade S150, functional mode
# The period is S150's; the clock, derate and boundary files and the link, spine and test budgets are
# the released ones, since the partition's budgets are in ns and stay at S150 (physical design guide,
# Speed grade S150).

set lsm_mode func
set core_period 6.6667

source constraints/clocks/clk_core.sdc
source constraints/clocks/derates.sdc
source constraints/quad/boundary.sdc

# Hold scan and test inputs low for functional traffic
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

source constraints/quad/links.sdc
source constraints/quad/spine.sdc
source constraints/quad/test.sdc
