# lsm_quad_d512, memory BIST
# The clock, derate, boundary, link and spine files are the released ones; the scan budgets are D512's

set lsm_mode mbist
set core_period 7.2727

source constraints/clocks/clk_core.sdc
source constraints/clocks/derates.sdc
source constraints/quad/boundary.sdc

# Hold scan and test inputs low, because BIST commands arrive as registered data on the sp_bist ports
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

source constraints/quad/links.sdc
source constraints/quad/spine.sdc
source constraints/d512/quad_test.sdc
