# lsm_quad, revision 03 at speed grade S150, memory BIST

# Revision 03 keeps the partition's ports, clocks and budgets, so the mode is S150's
source constraints/lsm_quad_s150.mbist.sdc
