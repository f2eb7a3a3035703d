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
set ::env(QUAD_CORE_MARGIN) {3.78 3.78 4.8 4.8}
# Routed cell area of run quad-14, fill and decap left out
set ::env(QUAD_ROUTED_CELL_AREA) 205600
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
set ::env(MAX_WIRE_LENGTH) 400

# Timing scenes of the stages from the clock tree on
# Hold is repaired at both corners and in scan shift too, so these stages time four scenes.
set ::env(SHIFT_SDC_FILE) constraints/lsm_quad.shift.sdc
set ::env(FAST_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C.lib]
set ::env(TYP_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib]
set ::env(DONT_USE_CELLS) {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock tree of lsm_quad
set ::env(CTS_CLUSTER_SIZE) 8
set ::env(CTS_MAX_SKEW) 0.15
set ::env(HOLD_SLACK_MARGIN) 0.1
set ::env(SRAM_CLOCK_TOLERANCE) 0.03
set ::env(SRAM_CLOCK_BUFFER) sg13g2_buf_2
set ::env(SPARE_PITCH) 180
set ::env(SPARE_ROWS) 2
set ::env(SPARE_CELLS) {sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_buf_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_and2_1 sg13g2_dfrbpq_1}

# Routing of lsm_quad
# Metal1 keeps most of its tracks for pin access, and crowding Metal2 slows detailed routing most.
set ::env(GRT_LAYER_ADJUSTMENTS) {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set ::env(DIODE_CELL) sg13g2_antennanp
set ::env(ANTENNA_RATIO_MARGIN) 30
set ::env(DECAP_CELLS) {sg13g2_decap_8 sg13g2_decap_4}
set ::env(FILL_CELLS) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set ::env(ROUTE_THREADS) 8

# Finishing of lsm_quad
# Metal fill keeps more than the rules' 0.42 um from drawn metal, to hold the coupling to signal wires down,
# and stays 2 um inside the die edge, where the top's wires meet the pins.
set ::env(FILL_EDGE) 2.0
set ::env(FILL_METAL_CLEARANCE) 0.5
set ::env(FILL_METAL_SPACING) 0.45
