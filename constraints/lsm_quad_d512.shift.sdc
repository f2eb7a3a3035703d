# lsm_quad_d512, scan shift
# The clock, derate, boundary, link and spine files are the released ones; the scan budgets are D512's

set lsm_mode shift
set core_period 40.0

source constraints/clocks/clk_core.sdc
source constraints/clocks/derates.sdc
source constraints/quad/boundary.sdc

# Hold scan enable and test mode high, so every flip-flop shifts from SCD and every clock gate is open
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]

source constraints/quad/links.sdc
source constraints/quad/spine.sdc
source constraints/d512/quad_test.sdc
