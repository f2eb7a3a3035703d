# Flow settings of revision 03, top

# Sourced right after the released flow/top_settings.tcl (flow/r03/stage.tcl); each setting here replaces
# the released one of the same name, and every other setting stays as released.

# Timing scenes of the top's stages from the clock tree on: revision 03's mode files
set ::env(TOP_SHIFT_SDC) constraints/lsm_top_r03.shift.sdc
set ::env(TOP_MBIST_SDC) constraints/lsm_top_r03.mbist.sdc

# Timing ECO of the routed top by S150's script: setup is repaired on the route's extraction up to this
# margin before the released hold step, since the router's estimates at global route read the register
# bank's read paths better than the extraction does
set ::env(TOP_ECO_SETUP_MARGIN) 0.05
