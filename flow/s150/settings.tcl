# Flow settings of speed grade S150, partition
#
# Sourced right after the released flow/settings.tcl (flow/s150/stage.tcl); each setting here replaces the
# released one of the same name, and every other setting stays as released.

# Timing scenes: scan shift of S150, whose file sources the released shift budgets at S150's crossing bound
set ::env(SHIFT_SDC_FILE) constraints/lsm_quad_s150.shift.sdc

# Floorplan: the outline is sized from S150's own routed cells, fill and decap left out (run s150-quad-01,
# 205,706 um2), at the released 52%; this gives the released 146 rows
set ::env(QUAD_ROUTED_CELL_AREA) 205700

# Hold repair on the extracted route (flow/s150/quad_eco.tcl): the SRAMs' data inputs lost 0.10 ns of hold
# between global route and the extracted route in run s150-quad-02, ending at -0.001 ns at the fast corner.
# The flow's extraction equals sign-off's within 1 ps, so 0.05 ns leaves what the ECO's own routing moves.
set ::env(QUAD_ECO_HOLD_MARGIN) 0.05
