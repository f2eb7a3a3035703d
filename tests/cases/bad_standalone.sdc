# lsm_top, func mode, standalone, with one file still sourced
set lsm_mode func
set core_period 7.2727
create_clock -name clk_core -period $core_period [get_ports clk_core]
source constraints/top/links.sdc
