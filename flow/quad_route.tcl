# Partition routing

source flow/settings.tcl
source flow/kit_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
router_estimates

set db [ord::get_db]
set block [ord::get_db_block]

# Put an antenna diode beside each input pin
# The top sees the partition through an abstract without antenna values, so a long wire of the top
# that ends on one of these pins is protected only by a diode inside.
set diode_master [$db findMaster $::env(DIODE_CELL)]
set core [$block getCoreArea]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax] - [$diode_master getWidth], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$diode_master getHeight], ([$box yMin] + [$box yMax]) / 2))}]
    set diode [odb::dbInst_create $block $diode_master "port_diode_$diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$bterm getNet]
    incr diodes
}
global_connect
detailed_placement
check_placement -verbose
puts "route: $diodes diodes at the input pins"

# Route globally
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair antennas on the global routes
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
check_antennas -report_file $reports/5_1_antenna.rpt

# Repair timing on the global routes' parasitics
estimate_parasitics -global_routing
report_scenes route-global-before $reports/5_1_grt_before_timing.rpt
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt
estimate_parasitics -global_routing
report_scenes route-global $reports/5_1_grt_timing.rpt

# Fill the gaps of four sites and more with decap before detailed routing
# Decap cells placed after routing can break the Metal1 spacing rule, so they go in first. The placer
# fills every gap or none, so the remainders get one-site fill cells that are taken out again, and
# plain fill cells go back in after routing.
filler_placement -prefix DECAP_ [concat $::env(DECAP_CELLS) [lindex $::env(FILL_CELLS) end]]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $::env(FILL_CELLS)} { odb::dbInst_destroy $inst }
}
global_connect
check_placement -verbose

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def

# Route in detail
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# Fill the rest of the rows
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Report violations and antennas
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_2_antenna.rpt]
puts "route: $violations routing violations, $antennas antenna violations"
write_db $results/5_2_route.odb
write_def $results/5_2_route.def
# The routed timing is read from OpenROAD's extraction, one session for each mode and corner (flow/timing.mk)
report_design_area
