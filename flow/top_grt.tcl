# Top global routing

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/4_cts.odb
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Put an antenna diode beside each partition input and beside each top gate that a partition drives
# The partition's abstract has no antenna values, so the checker sees nothing wrong on these nets while the
# merged layout can break the rule. A diode at a partition pin stands just outside the partition's edge.
set diode_master [$db findMaster $::env(DIODE_CELL)]
set edge_offset [expr {round(6.0 * $dbu)}]
set diodes 0
proc add_diode {net x y} {
    set diode [odb::dbInst_create [ord::get_db_block] $::diode_master "edge_diode_$::diodes"]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr ::diodes
}
foreach quad [$block getInsts] {
    if {![[$quad getMaster] isBlock]} continue
    set quad_box [$quad getBBox]
    foreach iterm [$quad getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
        if {[$iterm isInputSignal]} {
            if {[$pin xMin] - [$quad_box xMin] < [$quad_box xMax] - [$pin xMax]} {
                add_diode $net [expr {[$quad_box xMin] - $edge_offset - [$diode_master getWidth]}] $y
            } else {
                add_diode $net [expr {[$quad_box xMax] + $edge_offset}] $y
            }
        } elseif {[$iterm isOutputSignal]} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
                    lassign [[$load getInst] getLocation] x y
                    add_diode $net $x $y
                }
            }
        }
    }
}
global_connect
detailed_placement
check_placement -verbose
puts "grt: $diodes diodes at the partitions' edges"

# Keep the top's signal wires off the partitions, whose own routing fills Metal1 to Metal5
# The partition's abstract leaves gaps between its shapes, and wires of the top there would run long over
# the partition, gather antenna charge and couple into its nets. Only TopMetal2 is the top's over a
# partition. The blockage stops short of the west and east edges, where the pins are.
set inset [expr {round($::env(TOP_QUAD_ROUTE_INSET) * $dbu)}]
set tech [ord::get_db_tech]
foreach quad [$block getInsts] {
    if {![[$quad getMaster] isBlock]} continue
    set box [$quad getBBox]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [$tech findLayer $layer] \
            [expr {[$box xMin] + $inset}] [$box yMin] [expr {[$box xMax] - $inset}] [$box yMax]
    }
}

# Route globally on Metal1 to Metal5
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose

# Repair timing on the global routes' parasitics, setup first, then hold in every mode
estimate_parasitics -global_routing
report_scenes grt-before $reports/5_1_grt_before_timing.rpt
global_route -start_incremental
repair_design
puts "grt: held [hold_tree_buffers 1] buffers and inverters of the constant ports' trees through the timing repair"
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_tree_buffers 0
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_incremental.rpt

# Repair antennas on the global routes
# The freeze and readout buses run the height of the stack, so most repairs fall on the spine.
repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN)
set antennas [check_antennas -report_file $reports/5_1_antenna.rpt]
puts "grt: $antennas antenna violations left on the global routes"

# Fill the rows with decap and fill cells before detailed routing
# Decap takes every gap of four sites and more, and the narrow fill cells the rest, which decap alone
# cannot close. Placed after routing, decap can break Metal1 spacing.
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(TOP_GAP_FILL_CELLS)]
global_connect
check_placement -verbose

# Report timing, area and the placed cells
estimate_parasitics -global_routing
report_scenes grt $reports/5_1_grt_timing.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/5_1_grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_1_grt_electrical.rpt
report_design_area > $reports/5_1_grt_area.rpt
report_cell_usage >> $reports/5_1_grt_area.rpt

write_db $results/5_1_grt.odb
write_def $results/5_1_grt.def
