# Top timing ECO on the routed database, speed grade S150
#
# The released top ECO (flow/top_eco.tcl), with setup repaired too. At 6.6667 ns the register bank's read
# paths (access_addr to resp_rdata) met setup at global route by the router's wire estimates (+0.499 ns in
# run s150-top-01) and missed it on the route's extraction (-0.122 ns), where size-1 gates of the read
# multiplexer drive 80 fF of wire each. So setup is repaired here on the extraction, with
# TOP_ECO_SETUP_MARGIN, before the hold repair, and every changed net is routed again.

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]

# Make room for new cells: take out the fill and decap
remove_fillers

# Time the routed top on OpenROAD's extraction of the routed stage, each corner's parasitics with its scenes
# (flow/extract.tcl); read_scenes reads the constraints again once the scenes have their parasitics, so that
# the port budgets count from the mean clock arrival on the extracted tree, as sign-off reads them.
set ::clock_tree_built 1
read_scenes $results/5_2_route
set_propagated_clock [all_clocks]
report_scenes eco-before $reports/5_3_eco_before_timing.rpt

# Return each signal net's pins with the places of their cells
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} continue
        set entries {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entries "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]@[join [$inst getLocation] ,][$inst getOrient]"
        }
        dict set pins [$net getName] [lsort $entries]
    }
    return $pins
}

set before [net_pins]

# Repair setup on the extracted parasitics: sizing and buffering of the paths within the margin
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN)
report_scenes eco-setup $reports/5_3_eco_setup_timing.rpt

# Put a delay cell in front of each pin within the hold margin on the extracted parasitics
# The resizer judges hold on its own wire estimates, which miss these by a few picoseconds at the
# partitions' input pins, so the pins are found here and each gets a delay cell of its own.
set pins {}
foreach scene {func_fast shift_fast mbist_fast func_slow shift_slow mbist_slow} {
    foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $::env(TOP_ECO_HOLD_MARGIN) -group_path_count 2000 -endpoint_path_count 1] {
        set pin [get_full_name [$path pin]]
        if {$pin ni $pins} { lappend pins $pin }
    }
}
foreach pin $pins {
    insert_buffer -buffer_cell $::env(TOP_HOLD_DELAY_CELL) -load_pins [get_pins $pin] -buffer_name hold_delay -net_name hold_delay
}
puts "eco: [llength $pins] delay cells in front of pins within the hold margin"

# Repair what else misses hold at both corners in every mode
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_connect

# Take up the wires of every net whose pins changed or moved
set rerouted 0
set after [net_pins]
dict for {name entries} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets changed and routed again"

# Route globally again for the nets without wires
# The nets that kept their wires are loaded as they are by the detailed router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(GRT_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports/5_3_eco_congestion.rpt

# Fill the rows again, then route what changed in detail
filler_placement -prefix FILL_ [concat $::env(DECAP_CELLS) $::env(TOP_GAP_FILL_CELLS)]
global_connect
check_placement -verbose
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
set_thread_count $::env(NUM_CORES)

# Count violations and antennas
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
puts "eco: $violations routing violations, $antennas antenna violations"

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
