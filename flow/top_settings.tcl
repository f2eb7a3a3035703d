# Top flow settings by stage

# Partition views, written from the placed partition
set quad_views [file dirname $::env(RESULTS_DIR)]/lsm_quad/abstract
if {![info exists ::env(QUAD_LEF)]} { set ::env(QUAD_LEF) $quad_views/lsm_quad.lef }
if {![info exists ::env(QUAD_LIB_SLOW)]} { set ::env(QUAD_LIB_SLOW) $quad_views/lsm_quad.slow.lib }

# Floorplan of lsm_top
set ::env(TOP_WEST_MARGIN) 30.0
set ::env(TOP_CHANNEL) 20.0
set ::env(TOP_ROW_HALO_X) 4.0
set ::env(TOP_SPINE_WIDTH) 220.0
set ::env(TOP_SPINE_REGISTER_WIDTH) 60.0
set ::env(TOP_STRIP_HEIGHT) 380.0
set ::env(TOP_BAND_HEIGHT) 40.0
set ::env(TOP_SOUTH_PIN_PITCH) 2.88

# Power grid of lsm_top
set ::env(TOP_TRUNK_WIDTH) 18.0
set ::env(TOP_MARGIN_TRUNK_WIDTH) 6.0
set ::env(TOP_MARGIN_TRUNK_GAP) 6.0
set ::env(TOP_TM2_WIDE_GAP) 5.0
set ::env(TOP_EDGE_CLEARANCE) 2.0
set ::env(TOP_BAR_GAP) 3.0
set ::env(TOP_CORE_GAP) 3.0
set ::env(TOP_TM1_STRAP_WIDTH) 6.0
set ::env(TOP_RAIL_WIDTH) 0.44
set ::env(TOP_M5_WIDTH) 2.0
set ::env(TOP_M5_PITCH) 37.8
set ::env(TOP_M5_OFFSET) 9.45
# The top's grid below TopMetal1 stops this far off each partition
set ::env(TOP_QUAD_GRID_CLEARANCE) 2.0

# Placement of lsm_top
set ::env(TOP_PLACE_DENSITY) 0.60
set ::env(TOP_REPAIR_SLEW) 0.75
set ::env(TOP_SIGNAL_LAYERS) Metal2-Metal5

# Timing scenes of the top's stages from the clock tree on
set ::env(TOP_SHIFT_SDC) constraints/lsm_top.shift.sdc
set ::env(TOP_MBIST_SDC) constraints/lsm_top.mbist.sdc
if {![info exists ::env(QUAD_LIB_FAST)]} { set ::env(QUAD_LIB_FAST) $quad_views/lsm_quad.fast.lib }
set ::env(TOP_DONT_USE) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

# Clock tree of lsm_top
set ::env(TOP_SPARE_REACH) 140.0
set ::env(TOP_SPARE_CELLS) {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_dfrbpq_1}

# Routing of lsm_top
set ::env(TOP_ROUTE_THREADS) 6
set ::env(TOP_GAP_FILL_CELLS) {sg13g2_fill_2 sg13g2_fill_1}
set ::env(TOP_QUAD_ROUTE_INSET) 2.0
set ::env(TOP_ECO_HOLD_MARGIN) 0.05
set ::env(TOP_HOLD_DELAY_CELL) sg13g2_dlygate4sd1_1
