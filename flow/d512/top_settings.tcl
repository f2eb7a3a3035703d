# Flow settings of derivative D512, top

# Sourced right after the released flow/top_settings.tcl (flow/d512/stage.tcl); each setting here replaces
# the released one of the same name, and every other setting stays as released.

# Timing scenes of the top's stages from the clock tree on: D512's mode files
set ::env(TOP_SHIFT_SDC) constraints/lsm_top_d512.shift.sdc
set ::env(TOP_MBIST_SDC) constraints/lsm_top_d512.mbist.sdc

# Timing ECO of the routed top, by S150's script: setup is repaired on the route's extraction up to this
# margin before the released hold step
set ::env(TOP_ECO_SETUP_MARGIN) 0.05

# Clock tree (flow/d512/top_cts.tcl): the D512 partition's view gives the builder the insertion delay of
# its latest flip-flops, the read_data registers, which come about 0.2 ns after its flip-flop mean at the slow
# corner (0.286 ns in run d512-top-01, before the partition's read_data share came down to 0.12 ns), so
# each partition's clock pin is delayed by this much after the tree is built
set ::env(TOP_QUAD_CLOCK_LEAD) 0.20
set ::env(TOP_QUAD_CLOCK_TOLERANCE) 0.04
set ::env(TOP_QUAD_CLOCK_BUFFER) sg13g2_buf_2
