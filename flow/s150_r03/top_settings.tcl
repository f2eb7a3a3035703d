# Flow settings of revision 03 at speed grade S150, top

# Sourced right after S150's flow/s150/top_settings.tcl (flow/s150_r03/stage.tcl); each setting here
# replaces the one of the same name, and every other setting stays as S150 has it.

# Timing scenes of the top's stages from the clock tree on: revision 03's mode files at S150
set ::env(TOP_SHIFT_SDC) constraints/lsm_top_s150_r03.shift.sdc
set ::env(TOP_MBIST_SDC) constraints/lsm_top_s150_r03.mbist.sdc
