# Flow settings of derivative D512, partition

# Sourced right after the released flow/settings.tcl (flow/d512/stage.tcl); each setting here replaces the
# released one of the same name, and every other setting stays as released.

# SRAM views: the 512x64, from the kit's own folder as released
set ::env(ADDITIONAL_LEFS) $::env(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
set ::env(LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib]
set ::env(FAST_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib]
set ::env(TYP_LIB_FILES) [list \
    $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib]

# Timing scenes: D512's scan shift constraints
set ::env(SHIFT_SDC_FILE) constraints/lsm_quad_d512.shift.sdc

# Floorplan: the outline is sized from D512's own routed cells, fill and decap left out (run d512-quad-01,
# 215,930 um2), at the released 52%; this gives 167 rows
set ::env(QUAD_ROUTED_CELL_AREA) 215900

# Clock tree: the read path's skew (flow/d512/quad_cts.tcl). The SRAMs come early and their read_data
# flip-flops late against the partition's flip-flop mean. The read_data flip-flops take the smaller share,
# because at 0.2 ns the latest of them came 0.32 ns after the mean of both levels (run d512-top-02), outside
# the levels' 0.30 ns window.
set ::env(SRAM_CLOCK_EARLY) 0.25
set ::env(READ_CLOCK_LATE) 0.12
set ::env(SRAM_CLOCK_TOLERANCE) 0.06

# Hold repair on the extracted route, by S150's routing ECO script: as at S150, the SRAMs' data inputs lose
# hold between global route and extraction
set ::env(QUAD_ECO_HOLD_MARGIN) 0.05
