# Top clock tree of derivative D512

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/3_place.odb
read_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc to_um {value} { expr {$value / double($::dbu)} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

# Release the placement regions
# They steered global placement. Tree, repair and spare cells must stay where they are put, which the
# legalizer would not allow inside a region they do not belong to.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# Find the three row areas: the south strip, the west margin and the spine
set strip_top 0
set margin_east 0
set spine_west 1e12
set core [$block getCoreArea]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] == [$core xMin] && [$box xMax] == [$core xMax]} {
        set strip_top [expr {max($strip_top, [$box yMax])}]
    } elseif {[$box xMin] == [$core xMin]} {
        set margin_east [expr {max($margin_east, [$box xMax])}]
    } else {
        set spine_west [expr {min($spine_west, [$box xMin])}]
    }
}
set areas [list \
    strip [list [$core xMin] [$core yMin] [$core xMax] $strip_top] \
    margin [list [$core xMin] $strip_top $margin_east [$core yMax]] \
    spine [list $spine_west $strip_top [$core xMax] [$core yMax]]]

# Return the columns and rows of the fewest tiles whose half-diagonal stays within reach
proc spare_grid {width height reach} {
    set best {}
    for {set rows 1} {$rows < 100} {incr rows} {
        set half_height [expr {$height / 2.0 / $rows}]
        if {$half_height >= $reach} continue
        set columns [expr {int(ceil($width / (2.0 * sqrt($reach ** 2 - $half_height ** 2))))}]
        if {![llength $best] || $columns * $rows < [lindex $best 0] * [lindex $best 1]} { set best [list $columns $rows] }
    }
    return $best
}

# Lay a spare group at the middle of every tile
# Every input is tied low through the group's own tie cells, eight pins at most to a tie cell for the
# fanout limit. The flip-flop is left free of dont_touch, which would stop the tree builder.
set tie_master [$db findMaster sg13g2_tielo]
set groups 0
set spares 0
foreach {area box} $areas {
    lassign $box x0 y0 x1 y1
    lassign [spare_grid [to_um [expr {$x1 - $x0}]] [to_um [expr {$y1 - $y0}]] $::env(TOP_SPARE_REACH)] columns rows
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            set x [expr {int($x0 + ($column + 0.5) * ($x1 - $x0) / $columns)}]
            set y [expr {int($y0 + ($row + 0.5) * ($y1 - $y0) / $rows)}]
            set x [expr {max($x0, min($x, $x1 - [to_dbu 30]))}]
            set inputs {}
            set members {}
            set index 0
            foreach name $::env(TOP_SPARE_CELLS) {
                set master [$db findMaster $name]
                set inst [odb::dbInst_create $block $master "spare_${groups}_$index"]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                set x [expr {$x + [$master getWidth]}]
                foreach mterm [$master getMTerms] {
                    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                        lappend inputs [$inst findITerm [$mterm getName]]
                    }
                }
                lappend members $inst
                incr index
            }
            for {set first 0} {$first < [llength $inputs]} {incr first 8} {
                set tie [odb::dbInst_create $block $tie_master "spare_${groups}_tie_[expr {$first / 8}]"]
                $tie setLocation $x $y
                $tie setPlacementStatus PLACED
                set x [expr {$x + [$tie_master getWidth]}]
                set net [odb::dbNet_create $block "spare_${groups}_low_[expr {$first / 8}]"]
                [$tie findITerm L_LO] connect $net
                foreach iterm [lrange $inputs $first [expr {$first + 7}]] { $iterm connect $net }
                $net setDoNotTouch 1
                lappend members $tie
            }
            foreach inst $members {
                if {![string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
            }
            incr spares [llength $members]
            incr groups
        }
    }
    puts "cts: $area spare grid of $columns x $rows groups"
}
global_connect
puts "cts: $spares spare cells in $groups groups"

# Legalize the spares among the placed cells
detailed_placement

# Build the trees of clk_core and clk_ahb
# The partitions' clock pins are sinks whose views carry their own tree's insertion delay, against which
# the builder balances the top's registers. Liberty's fanout limit of 8 binds the clock nets, so the
# leaf clusters hold eight sinks at most.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -max_skew $::env(CTS_MAX_SKEW)
report_cts -out_file $reports/4_cts_tree.rpt

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Report the arrival at each partition's clock pin against the top's registers
proc report_partition_clocks {stage report} {
    set channel [open $report w]
    foreach scene {func_slow func_fast} {
        set times {}
        foreach pin [get_pins -of_objects [all_registers -clock clk_core -edge_triggered] -filter "is_clock"] {
            if {[get_property [$pin instance] is_macro]} continue
            with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
            if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { lappend times [expr {($early + $late) / 2}] }
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%s: %s top registers at %.3f ns on average (%.3f to %.3f), %d registers" $stage $scene \
            $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
        puts $line
        puts $channel $line
        foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
            with_output_to_variable text { report_arrival -scene $scene -digits 4 [get_pins $quad/clk_core] }
            regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
            set line [format "%s: %s %s clk_core at %.3f ns" $stage $scene $quad [expr {($early + $late) / 2}]]
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
report_partition_clocks cts-tree $reports/4_cts_tree_partition_clocks.rpt

# Delay each partition's clock pin by the lead of its flip-flop mean over its latest flip-flops
# A partition's view gives the insertion delay of its latest flip-flops, the read_data registers that the
# read path's schedule clocks late, and the builder balances that against the top's registers. The rest of
# the partition's flip-flops then run ahead of the top by the lead, so buffers in front of each partition's
# clock pin take it back.
proc pin_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { error "cts: no arrival at [get_full_name $pin]" }
    expr {($early + $late) / 2}
}
foreach quad {u_quad0 u_quad1 u_quad2 u_quad3} {
    set pin [get_pins $quad/clk_core]
    set target [expr {[pin_arrival $pin func_slow] + $::env(TOP_QUAD_CLOCK_LEAD)}]
    for {set round 0} {$round < 8} {incr round} {
        set arrival [pin_arrival $pin func_slow]
        if {$arrival >= $target - $::env(TOP_QUAD_CLOCK_TOLERANCE)} break
        insert_buffer -buffer_cell $::env(TOP_QUAD_CLOCK_BUFFER) -load_pins $pin \
            -buffer_name quad_clock_delay -net_name quad_clock_delay
        estimate_parasitics -placement
    }
    puts [format "cts: %s clk_core delayed by %d buffers to %.3f ns, target %.3f ns" $quad $round [pin_arrival $pin func_slow] $target]
}
report_partition_clocks cts-lead $reports/4_cts_lead_partition_clocks.rpt
report_scenes cts-tree $reports/4_cts_tree_timing.rpt

# Repair slew and capacitance, then setup and hold at both corners in every mode
repair_design
puts "cts: held [hold_tree_buffers 1] buffers and inverters of the constant ports' trees through the timing repair"
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
hold_tree_buffers 0

# Legalize and join the new cells' supply pins
detailed_placement
check_placement -verbose
global_connect

# Check the scan enable tree against the fanout limit
set widest 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {[regexp {^sg13g2_(buf|inv)_} [[[$iterm getInst] getMaster] getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "cts: the scan enable tree drives at most $widest loads from one net"
if {$widest > 8} { error "cts: scan_en has a net with $widest loads" }

# Report clocks, timing and area
report_partition_clocks cts $reports/4_cts_partition_clocks.rpt
report_scenes cts $reports/4_cts_timing.rpt
report_clock_skew -digits 3 > $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/4_cts_paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 3 >> $reports/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area > $reports/4_cts_area.rpt
report_cell_usage >> $reports/4_cts_area.rpt

write_db $results/4_cts.odb
write_def $results/4_cts.def
