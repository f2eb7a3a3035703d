# Flow settings by stage

# Kit and run
set ::env(PLATFORM) ihp-sg13g2
if {![info exists ::env(FLOW_HOME)]} { set ::env(FLOW_HOME) /opt/orfs/flow }
set ::env(PLATFORM_DIR) $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The views are the flow platform's copy of the kit, which the sign-off command reads too.
set ::env(TECH_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
set ::env(SC_LEF) $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
set ::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef
# The SRAM's Liberty comes from the kit's own folder: the platform's copy limits A_DOUT to 6.4e-14 pF,
# which no load meets, where the kit's gives 0.064 pF.
set ::env(LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib]
if {![info exists ::env(NUM_CORES)]} { set ::env(NUM_CORES) 4 }

# Floorplan of lsm_quad
set ::env(PLACE_SITE) CoreSite
set ::env(CORE_UTILIZATION) 52
set ::env(MACRO_PLACE_HALO) {20 20}
set ::env(MIN_ROUTING_LAYER) Metal1
set ::env(MAX_ROUTING_LAYER) Metal5
set ::env(IO_PLACER_H) Metal3
set ::env(SRAM_ROW_GAP) 40
set ::env(LAYOUT_GROWTH) 1.40
set ::env(QUAD_CORE_MARGIN) {3.78 3.78 4.8 4.8}
set ::env(QUAD_SYNTH_CELL_AREA) 151818
set ::env(SCAN_CELL) sg13g2_sdfrbpq_1
set ::env(CLOCK_GATE_CELL) sg13g2_slgcp_1

# Power grid of lsm_quad
set ::env(PDN_RAIL_WIDTH) 0.44
set ::env(PDN_M5_WIDTH) 1.2
set ::env(PDN_M5_PITCH) 52.92
set ::env(PDN_M5_SPACING) 25.26
set ::env(PDN_M5_OFFSET) 1.29
set ::env(PDN_TM1_WIDTH) 4.0
set ::env(PDN_TM1_PITCH) 60.0

# Placement of lsm_quad
set ::env(PLACE_DENSITY) 0.60
set ::env(GPL_TIMING_DRIVEN) 1
set ::env(GPL_ROUTABILITY_DRIVEN) 0
set ::env(PNR_SEED) 1
set ::env(MAX_WIRE_LENGTH) 400
