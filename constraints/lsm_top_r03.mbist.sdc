# lsm_top, revision 03, memory BIST

# Revision 03 keeps the top's ports, clocks, budgets and crossing bound, so the mode is the released one
source constraints/lsm_top.mbist.sdc
