# Flow settings of revision 03, partition

# Sourced right after the released flow/settings.tcl (flow/r03/stage.tcl); each setting here replaces the
# released one of the same name, and every other setting stays as released.

# Timing scenes: revision 03's scan shift mode, which reads the released one
set ::env(SHIFT_SDC_FILE) constraints/lsm_quad_r03.shift.sdc

# Routing ECO by S150's script, as D512 runs it: hold is repaired on the route's extraction within this
# margin, since the SRAMs' data inputs lose up to 0.1 ns of hold between global route and the extraction
set ::env(QUAD_ECO_HOLD_MARGIN) 0.05
