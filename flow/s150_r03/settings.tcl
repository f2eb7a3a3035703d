# Flow settings of revision 03 at speed grade S150, partition

# Sourced right after S150's flow/s150/settings.tcl (flow/s150_r03/stage.tcl); each setting here replaces
# the one of the same name, and every other setting stays as S150 has it.

# Timing scenes: revision 03's scan shift mode at S150, which reads S150's
set ::env(SHIFT_SDC_FILE) constraints/lsm_quad_s150_r03.shift.sdc
