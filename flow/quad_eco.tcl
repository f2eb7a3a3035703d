# Partition routing ECO

source flow/settings.tcl
source flow/kit_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/5_2_route.odb
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
router_estimates
set block [ord::get_db_block]

# Count what the route left
proc count_violations {report} {
    drt::check_drc -output_file $report
    set channel [open $report]
    set markers [read $channel]
    close $channel
    set count [regexp -all -line {^\s*violation type} $markers]
    if {!$count && [string trim $markers] ne ""} { error "eco: $report holds lines that are no violations" }
    return $count
}
set violations [count_violations $reports/5_3_eco_drc_before.rpt]
set antennas [check_antennas -report_file $reports/5_3_eco_antenna_before.rpt]
puts "eco: the route left $violations routing and $antennas antenna violations"

# Take the plain fill cells out, so that diodes find room
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
}

# Reroute the nets of the routing violations
set nets {}
set channel [open $reports/5_3_eco_drc_before.rpt]
foreach {match name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
}
close $channel
global_route -start_incremental
foreach net $nets { odb::dbWire_destroy [$net getWire] }
global_route -end_incremental
puts "eco: [llength $nets] nets rerouted for routing violations"

# Repair antennas on the detailed routes and route again, at most three rounds
set_thread_count $::env(ROUTE_THREADS)
for {set round 1} {$round <= 3 && ($antennas || $violations)} {incr round} {
    if {$antennas} { repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) }
    detailed_placement
    global_connect
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
    puts "eco: round $round, $violations routing and $antennas antenna violations"
}
set_thread_count $::env(NUM_CORES)

# Fill the rows again
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
puts "eco: $violations routing violations, $antennas antenna violations"
