# Partition routing ECO, speed grade S150
#
# The released routing ECO (flow/quad_eco.tcl), with two steps more:
# - Hold on the extracted route. The SRAMs' data inputs lose up to 0.1 ns of hold between global route and
#   the extracted route (run s150-quad-02: -0.001 ns at the fast corner), and a larger margin for the
#   whole repair costs the scan inputs' functional paths their setup (run s150-quad-03: -0.026 ns). So the
#   route is timed here on OpenROAD's extraction of it (flow/extract.tcl), every mode at both corners, and
#   hold is repaired where it is within QUAD_ECO_HOLD_MARGIN, before the antenna and violation rounds.
# - Spreading. A routing violation that three rounds of routing leave sits at a pin that the router cannot
#   reach cleanly beside its neighbour (run s150-quad-02: a mux4_1 output abutting a nand4_1, Metal1
#   spacing to VSS). The cells at each such marker get one site of padding on both sides and are placed
#   again, and their nets are routed again, for at most three rounds.

source flow/settings.tcl
source flow/kit_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
router_estimates
set block [ord::get_db_block]

# Scenes of every mode at both corners on the route's extracted parasitics; the constraints are read again
# once the scenes have them, so that the port budgets count from the clock arrivals on the extracted tree
set ::clock_tree_built 1
set slow [lmap file $::env(LIB_FILES) { file rootname [file tail $file] }]
set fast [lmap file $::env(FAST_LIB_FILES) { file rootname [file tail $file] }]
foreach corner {slow fast} {
    set spef $results/5_2_route.$corner.spef
    if {![file exists $spef]} { error "eco: no parasitics $spef" }
    read_spef -name rc_$corner $spef
}
array set mode_sdc [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE) mbist [string map {.func. .mbist.} $::env(SDC_FILE)]]
if {$mode_sdc(mbist) eq $::env(SDC_FILE) || ![file exists $mode_sdc(mbist)]} { error "eco: no mbist constraints beside $::env(SDC_FILE)" }
foreach mode {func shift mbist} {
    read_sdc -mode $mode $mode_sdc($mode)
    define_scene ${mode}_slow -mode $mode -liberty $slow -spef rc_slow
    define_scene ${mode}_fast -mode $mode -liberty $fast -spef rc_fast
}
foreach mode {func shift mbist} { read_sdc -mode $mode $mode_sdc($mode) }
set_propagated_clock [all_clocks]
proc worst_hold {} {
    set worst {}
    foreach scene {func_slow func_fast shift_slow shift_fast mbist_slow mbist_fast} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -group_path_count 1 -sort_by_slack] {
            set slack [sta::time_sta_ui [$path slack]]
            if {$worst eq "" || $slack < [lindex $worst 0]} { set worst [list $slack $scene [get_full_name [$path pin]]] }
        }
    }
    return [format "%.3f ns (%s, %s)" {*}$worst]
}
puts "eco: hold on the extracted route [worst_hold]"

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
puts "eco: [llength $nets] nets rerouted for routing violations"

# Repair hold within the margin on the extracted route, and take up the wires of every net whose pins
# changed or moved
set before [net_pins]
repair_timing -hold -hold_margin $::env(QUAD_ECO_HOLD_MARGIN)
detailed_placement
set changed 0
dict for {name entries} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $entries} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr changed
}
global_route -end_incremental
puts "eco: hold repaired within $::env(QUAD_ECO_HOLD_MARGIN) ns, $changed nets changed and routed again; estimated [worst_hold]"

# Repair antennas on the detailed routes and route again, at most three rounds
set_thread_count $::env(ROUTE_THREADS)
# A first round runs also where only the hold repair changed nets, to route them
set unrouted $changed
for {set round 1} {$round <= 3 && ($antennas || $violations || $unrouted)} {incr round} {
    set unrouted 0
    if {$antennas} { repair_antennas $::env(DIODE_CELL) -ratio_margin $::env(ANTENNA_RATIO_MARGIN) }
    detailed_placement
    global_connect
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
    puts "eco: round $round, $violations routing and $antennas antenna violations"
}
set_thread_count $::env(NUM_CORES)

# Spread the cells at each violation that rerouting left, and route their nets again
proc marker_boxes {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
    set result {}
    foreach {match x0 y0 x1 y1} $boxes { lappend result [list $x0 $y0 $x1 $y1] }
    if {[llength $result] != [regexp -all -line {^\s*violation type} $text]} {
        error "eco: $report holds a violation without a box"
    }
    return $result
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
for {set round 1} {$round <= 3 && $violations} {incr round} {
    drt::check_drc -output_file $reports/5_3_eco_drc_left.rpt
    set spread {}
    foreach box [marker_boxes $reports/5_3_eco_drc_left.rpt] {
        lassign $box x0 y0 x1 y1
        set reach 0.5
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
            set cell [$inst getBBox]
            if {[$cell xMin] <= ($x1 + $reach) * $dbu && [$cell xMax] >= ($x0 - $reach) * $dbu &&
                [$cell yMin] <= ($y1 + $reach) * $dbu && [$cell yMax] >= ($y0 - $reach) * $dbu && $inst ni $spread} {
                lappend spread $inst
            }
        }
    }
    if {![llength $spread]} { error "eco: no movable cell stands at the [llength [marker_boxes $reports/5_3_eco_drc_left.rpt]] violations left" }
    set names {}
    foreach inst $spread { lappend names [$inst getName] }
    puts "eco: spreading [llength $spread] cells at the violations left: [join $names { }]"
    global_route -start_incremental
    set_placement_padding -instances [get_cells $names] -left 1 -right 1
    detailed_placement
    set nets {}
    foreach inst $spread {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} { lappend nets $net }
        }
    }
    foreach net $nets { odb::dbWire_destroy [$net getWire] }
    global_route -end_incremental
    global_connect
    set_thread_count $::env(ROUTE_THREADS)
    detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
    set_thread_count $::env(NUM_CORES)
    set violations [detailed_route_num_drvs]
    set antennas [check_antennas -report_file $reports/5_3_eco_antenna.rpt]
    puts "eco: spreading round $round, [llength $nets] nets routed again, $violations routing and $antennas antenna violations"
}

# Fill the rows again
filler_placement -prefix FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
puts "eco: $violations routing violations, $antennas antenna violations"
