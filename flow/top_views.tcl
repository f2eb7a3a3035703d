# Top timing views and abstract

source flow/settings.tcl
source flow/top_settings.tcl

# Read one corner's views only, the partition's of the same RC corner
# With several corners loaded every view gets the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
array set libraries [list \
    slow [concat $::env(LIB_FILES) [list $::env(VIEW_QUAD_LIB)]] \
    typ [concat $::env(TYP_LIB_FILES) [list $::env(VIEW_QUAD_LIB)]] \
    fast [concat $::env(FAST_LIB_FILES) [list $::env(VIEW_QUAD_LIB)]]]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_lef $::env(QUAD_LEF)
foreach lib $libraries($corner) { read_liberty $lib }
set_thread_count $::env(NUM_CORES)

set results $::env(RESULTS_DIR)
set views $::env(VIEW_DIR)
file mkdir $views
read_db $results/6_final.odb

# Read the functional constraints without their port drivers
# The view would otherwise fold the slow corner's input buffer into every arc.
set ::clock_tree_built 1
rename set_driving_cell view_set_driving_cell
proc set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
rename set_driving_cell ""
rename view_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name lsm_top_$corner -cell_name lsm_top $views/lsm_top.$corner.lib
puts "views: lsm_top.$corner.lib written with [file tail $::env(VIEW_SPEF)] and [file tail $::env(VIEW_QUAD_LIB)]"

# Write the abstract once, beside the slow view
# Each layer that the top routes or fills is blocked over the whole die, since fill covers the
# top's own area and no wire of the chip may cross it.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/lsm_top.lef
    puts "views: lsm_top.lef written"
}
