# Flow settings of speed grade S150, top
#
# Sourced right after the released flow/top_settings.tcl (flow/s150/stage.tcl); each setting here replaces
# the released one of the same name, and every other setting stays as released.

# Timing scenes of the top's stages from the clock tree on: the S150 mode files
set ::env(TOP_SHIFT_SDC) constraints/lsm_top_s150.shift.sdc
set ::env(TOP_MBIST_SDC) constraints/lsm_top_s150.mbist.sdc

# Timing ECO of the routed top (flow/s150/top_eco.tcl): setup is repaired on the route's extraction up to
# this margin, which covers what the ECO's own rerouting moves (the flow's extraction equals sign-off's within
# 2 ps)
set ::env(TOP_ECO_SETUP_MARGIN) 0.05
