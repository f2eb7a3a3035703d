# lsm_top, revision 03 at speed grade S150, scan shift

# Revision 03 keeps the top's ports, clocks, budgets and crossing bound, so the mode is S150's
source constraints/lsm_top_s150.shift.sdc
