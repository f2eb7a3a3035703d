# Top detailed routing

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/5_1_grt.odb
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Route in detail
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# Fill the rest of the rows
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Count violations and antennas
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"

write_db $results/5_2_route.odb
write_def $results/5_2_route.def

# The routed timing is read from OpenROAD's extraction, one session for each mode and corner (flow/timing.mk)
report_design_area > $reports/5_2_route_area.rpt
