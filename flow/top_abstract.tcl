# Partition views for the top

source flow/settings.tcl

# Read one corner only, or the slow clock-to-output leaks into the faster views
set corner $::env(VIEW_CORNER)
array set cell_lib {
    slow sg13g2_stdcell_slow_1p08V_125C
    typ  sg13g2_stdcell_typ_1p20V_25C
    fast sg13g2_stdcell_fast_1p32V_m40C
}
array set sram_lib {
    slow RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C
    typ  RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C
    fast RM_IHPSG13_1P_256x48_c2_bm_bist_fast_1p32V_m55C
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_liberty $::env(PLATFORM_DIR)/lib/$cell_lib($corner).lib
read_liberty $::env(PLATFORM_DIR)/lib/$sram_lib($corner).lib
set_thread_count $::env(NUM_CORES)

# Read the partition's stage, and time its clock through the tree once it has one
set results $::env(RESULTS_DIR)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "3_place"}]
read_db $results/$stage.odb
if {$stage ne "3_place"} { set ::clock_tree_built 1 }

# Read the partition's constraints without its port drivers
# The view must not fold the slow library's buffer into every arc, so set_driving_cell is skipped here.
rename set_driving_cell set_driving_cell_skipped
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename set_driving_cell_skipped set_driving_cell
if {$stage ne "3_place"} { set_propagated_clock [all_clocks] }
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set views $results/abstract
file mkdir $views
write_timing_model -library_name lsm_quad_$corner -cell_name lsm_quad $views/lsm_quad.$corner.lib
puts "views: lsm_quad.$corner.lib written from $stage"

# Write the abstract once, with the slow views
# Every layer that the partition uses is blocked over its whole die, so that no wire of the top runs over
# the partition's own routing, which an abstract of an unrouted stage does not show.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lsm_quad.lef
    puts "views: lsm_quad.lef written"
}
