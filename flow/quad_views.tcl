# Partition timing views and abstract

source flow/settings.tcl

# Read one corner's views only
# With several corners loaded, every view gets the slow corner's clock-to-output, which hides hold
# misses at the top.
set corner $::env(VIEW_CORNER)
array set libraries [list slow $::env(LIB_FILES) typ $::env(TYP_LIB_FILES) fast $::env(FAST_LIB_FILES)]
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $libraries($corner) { read_liberty $lib }
set_thread_count $::env(NUM_CORES)

# The hand-off writes the views of each RC corner elsewhere, from that corner's parasitics
set results $::env(RESULTS_DIR)
set views [expr {[info exists ::env(VIEW_DIR)] ? $::env(VIEW_DIR) : "$results/views"}]
# The flow's own views read the final layout's parasitics of the view's corner (flow/extract.tcl)
array set corner_spef [list slow 6_final.slow.spef typ 6_final.spef fast 6_final.fast.spef]
set spef [expr {[info exists ::env(VIEW_SPEF)] ? $::env(VIEW_SPEF) : "$results/$corner_spef($corner)"}]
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
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $spef

write_timing_model -library_name lsm_quad_$corner -cell_name lsm_quad $views/lsm_quad.$corner.lib
puts "views: lsm_quad.$corner.lib written"

# Write the abstract once, beside the slow view
if {$corner eq "slow"} {
    write_abstract_lef $views/lsm_quad.lef
    puts "views: lsm_quad.lef written"
}
