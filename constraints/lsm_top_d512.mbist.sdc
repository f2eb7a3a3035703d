# lsm_top_d512, memory BIST
# The top's ports, budgets and crossings are revision 02's, so every file it sources is the released one

set lsm_mode mbist
set core_period 7.2727
set ahb_period 20.0

source constraints/clocks/clk_core.sdc
source constraints/clocks/clk_ahb.sdc
source constraints/clocks/derates.sdc
source constraints/top/boundary.sdc

# Hold BIST start high and scan low, so the March test runs at speed through the SRAM BIST ports
set_case_analysis 1 [get_ports mbist_en]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

source constraints/top/links.sdc
source constraints/top/timing_word.sdc
source constraints/top/readout.sdc
source constraints/top/ahb.sdc
source constraints/top/test.sdc
source constraints/top/crossings.sdc
