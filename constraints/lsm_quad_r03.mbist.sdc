# lsm_quad, revision 03, memory BIST

# Revision 03 keeps the partition's ports, clocks and budgets, so the mode is the released one
source constraints/lsm_quad.mbist.sdc
