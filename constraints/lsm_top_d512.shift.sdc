# lsm_top_d512, scan shift
# The top's ports, budgets and crossings are revision 02's, so every file it sources is the released one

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

# Hold both resets inactive while the chains shift
# In test mode the reset synchronizers pass the reset pins straight to the flip-flops, so a reset
# edge in shift would clear the chains. The tester holds both pins high, and their paths into the
# other clock's registers, bounded for the functional crossings, do not exist in this mode.
set_case_analysis 1 [get_ports {rst_core_n rst_ahb_n}]

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set ahb_edge [at_mean_arrival clk_ahb]

source constraints/top/links.sdc
source constraints/top/timing_word.sdc
source constraints/top/readout.sdc
source constraints/top/ahb.sdc
source constraints/top/test.sdc
source constraints/top/crossings.sdc
