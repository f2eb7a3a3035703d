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

# Placement of lsm_top
set ::env(TOP_PLACE_DENSITY) 0.60
set ::env(TOP_REPAIR_SLEW) 0.75
set ::env(TOP_SIGNAL_LAYERS) Metal2-Metal5
