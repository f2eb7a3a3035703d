# Partition clock tree of derivative D512

source flow/settings.tcl
source flow/kit_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/3_place.odb
read_scenes
source $::env(PLATFORM_DIR)/setRC.tcl
router_estimates

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the corridor from the rows
set row_low 1e12
set row_high -1e12
set row_left 1e12
set row_right -1e12
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_low [expr {min($row_low, [$box yMin])}]
    set row_high [expr {max($row_high, [$box yMax])}]
    set row_left [expr {min($row_left, [$box xMin])}]
    set row_right [expr {max($row_right, [$box xMax])}]
}

# Lay the spare-cell groups on a grid over the corridor
# Each input is tied low through a tie cell of its own group, at most eight pins to a tie cell so that
# the fanout limit holds. Every spare but the flip-flop is dont_touch, because a dont_touch flip-flop
# stops the tree builder.
set columns [expr {int(ceil(double($row_right - $row_left) / ($::env(SPARE_PITCH) * $dbu)))}]
set rows $::env(SPARE_ROWS)
set tie_master [$db findMaster sg13g2_tielo]
set spares {}
set ties {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set group [expr {$row * $columns + $column}]
        set x [expr {int($row_left + ($column + 0.5) * ($row_right - $row_left) / $columns)}]
        set y [expr {int($row_low + ($row + 0.5) * ($row_high - $row_low) / $rows)}]
        set inputs {}
        set index 0
        foreach name $::env(SPARE_CELLS) {
            set master [$db findMaster $name]
            set inst [odb::dbInst_create $block $master "spare_${group}_$index"]
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            set x [expr {$x + [$master getWidth]}]
            foreach mterm [$master getMTerms] {
                if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
                    lappend inputs [$inst findITerm [$mterm getName]]
                }
            }
            lappend spares $inst
            incr index
        }
        set tie_index 0
        for {set first 0} {$first < [llength $inputs]} {incr first 8} {
            set tie [odb::dbInst_create $block $tie_master "spare_${group}_tie_$tie_index"]
            $tie setLocation $x $y
            $tie setPlacementStatus PLACED
            set x [expr {$x + [$tie_master getWidth]}]
            set net [odb::dbNet_create $block "spare_${group}_low_$tie_index"]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs $first [expr {$first + 7}]] { $iterm connect $net }
            lappend ties $tie
            incr tie_index
        }
    }
}
foreach inst [concat $spares $ties] {
    if {![string match sg13g2_dfrbpq* [[$inst getMaster] getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
    if {[string match spare_*_low_* [$net getName]]} { $net setDoNotTouch 1 }
}
global_connect
puts "cts: [llength $spares] spare cells in [expr {$rows * $columns}] groups, [llength $ties] tie cells"

# Legalize the spares among the placed cells
detailed_placement

# Build the clock tree from clk_core
# The Liberty fanout limit of 8 binds the clock nets too, so leaf clusters hold at most eight sinks.
estimate_parasitics -placement
clock_tree_synthesis -sink_clustering_size $::env(CTS_CLUSTER_SIZE) {*}[router_cts_options]
report_clock_skew -digits 3 > $reports/4_cts_skew.rpt
report_cts -out_file $reports/4_cts_tree.rpt

# Read the constraints again, so that the port budgets count from the tree's mean arrival
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure each SRAM's clock against the registers that launch into it
proc clock_arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}
proc report_sram_clocks {stage report} {
    set channel [open $report w]
    foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
        set name [get_full_name $sram]
        set clock [clock_arrival [get_pins $name/A_CLK] func_slow]
        set launch {}
        foreach start [get_fanin -to [get_pins $name/A_DIN*] -startpoints_only -flat] {
            set time [clock_arrival $start func_slow]
            if {$time ne ""} { lappend launch $time }
        }
        if {![llength $launch]} { error "cts: no register launches into $name" }
        set mean [expr {[tcl::mathop::+ {*}$launch] / max(1, [llength $launch])}]
        set line [format "%s: %s A_CLK at %.3f ns, %d launching registers at %.3f ns on average (%.3f to %.3f)" \
            $stage $name $clock [llength $launch] $mean [tcl::mathfunc::min {*}$launch] [tcl::mathfunc::max {*}$launch]]
        puts $line
        puts $channel $line
    }
    close $channel
}
report_sram_clocks cts-tree $reports/4_cts_tree_sram_clocks.rpt

# Schedule the skew of the read path
# The 512x64's clock to A_DOUT leaves its capture flip-flops short by about 0.1 ns with equal clocks, so the
# SRAMs are clocked about 0.25 ns before the partition's flip-flop mean and their read_data flip-flops about
# 0.15 ns after it. The read_data flip-flops must stay inside the 0.30 ns window that the levels' clock check
# allows around the mean of both levels, so they take the smaller share.
proc register_mean {scene} {
    set times {}
    foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
        set cell [get_property [$pin instance] ref_name]
        if {[string match sg13g2_slgcp* $cell] || [string match RM_IHPSG13_* $cell]} continue
        set time [clock_arrival $pin $scene]
        if {$time ne ""} { lappend times $time }
    }
    if {![llength $times]} { error "cts: no flip-flop arrival of clk_core" }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc mean_arrival {pins scene} {
    set times [lmap pin $pins { clock_arrival $pin $scene }]
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}
proc capture_pins {sram} {
    get_pins -quiet "[regsub {\.u_memory$} $sram {}].read_data*/CLK"
}
proc capture_data_pins {sram} {
    get_pins -quiet "[regsub {\.u_memory$} $sram {}].read_data*/D"
}

# Walk from a clock pin up through the tree's buffers and inverter pairs to its clock gate
proc driving_gate {iterm} {
    set inverters 0
    for {set depth 0} {$depth < 12} {incr depth} {
        set net [$iterm getNet]
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { error "cts: [$net getName] has no driver" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match sg13g2_slgcp* $master]} {
            if {$inverters % 2} { error "cts: an odd number of inverters below [$inst getName]" }
            return $inst
        }
        if {[string match sg13g2_inv_* $master]} {
            incr inverters
        } elseif {![regexp {^sg13g2_(buf|clkbuf)_} $master]} {
            error "cts: [$inst getName] ($master) drives a clock pin"
        }
        set iterm [$inst findITerm A]
    }
    error "cts: no clock gate above [[$iterm getInst] getName]"
}
proc input_net {inst pin} { [$inst findITerm $pin] getNet }
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
}

# Remove the tree buffers that a move left without loads, up the tree
proc prune_idle {net} {
    set removed 0
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
        }
        if {$loads || $driver eq ""} break
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(buf|clkbuf|inv)_} [[$inst getMaster] getName]]} break
        set upper [input_net $inst A]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $upper
    }
    return $removed
}

set early $::env(SRAM_CLOCK_EARLY)
set late_target $::env(READ_CLOCK_LATE)
set mean [register_mean func_slow]
puts [format "cts: flip-flop mean %.3f ns at the slow corner; SRAMs to %.3f ns, read_data to %.3f ns" \
    $mean [expr {$mean - $early}] [expr {$mean + $late_target}]]

# Hang each SRAM's clock pins on its gate's output, then bring it to its target: a buffer in front of its
# pins where the gate's output is too early, the gate fed from higher up the trunk where it is too late
set pruned 0
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $sram]
    set inst [$block findInst $name]
    set gate [driving_gate [$inst findITerm A_CLK]]
    set gated [output_net $gate]
    set left {}
    foreach pin {A_CLK A_BIST_CLK} {
        set iterm [$inst findITerm $pin]
        lappend left [$iterm getNet]
        $iterm disconnect
        $iterm connect $gated
    }
    foreach net [lsort -unique $left] {
        if {$net ne $gated} { incr pruned [prune_idle $net] }
    }
    estimate_parasitics -placement
    set clock [clock_arrival [get_pins $name/A_CLK] func_slow]
    if {$clock < $mean - $early - $::env(SRAM_CLOCK_TOLERANCE)} {
        insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins [get_pins "$name/A_CLK $name/A_BIST_CLK"] \
            -buffer_name sram_clock_delay -net_name sram_clock_delay
        puts [format "cts: %s at %.3f ns on its gate, a buffer put in front of its clock pins" $name $clock]
    } elseif {$clock > $mean - $early + $::env(SRAM_CLOCK_TOLERANCE)} {
        set feed [input_net $gate CLK]
        set driver ""
        foreach candidate [$feed getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq "" || ![regexp {^sg13g2_(buf|clkbuf)_} [[[$driver getInst] getMaster] getName]]} {
            error "cts: $name is late at $clock ns and its gate has no tree buffer above it"
        }
        set upper [input_net [$driver getInst] A]
        set iterm [$gate findITerm CLK]
        $iterm disconnect
        $iterm connect $upper
        incr pruned [prune_idle $feed]
        puts [format "cts: %s at %.3f ns on its gate, the gate moved up to %s" $name $clock [$upper getName]]
    }
}
puts "cts: $pruned tree buffers left idle were removed"
estimate_parasitics -placement

# Delay the read_data flip-flops, one buffer for each of their leaf nets a round
foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $sram]
    set captures [capture_pins $name]
    if {[llength $captures] != 64} { error "cts: $name has [llength $captures] read_data flip-flops, not 64" }
    for {set round 0} {$round < 6} {incr round} {
        set late [mean_arrival $captures func_slow]
        puts [format "cts: %s read_data at %.3f ns on average" $name $late]
        if {$late >= $mean + $late_target - $::env(SRAM_CLOCK_TOLERANCE)} break
        set leaves [dict create]
        foreach pin $captures {
            dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
        }
        dict for {net pins} $leaves {
            insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $pins \
                -buffer_name read_clock_delay -net_name read_clock_delay
        }
        estimate_parasitics -placement
    }
}
report_sram_clocks cts-balance $reports/4_cts_balance_sram_clocks.rpt

# Report the schedule and the read path at both corners
proc worst_slack {args} {
    set paths [find_timing_paths {*}$args]
    if {![llength $paths]} { return "none" }
    format %.3f [get_property [lindex $paths 0] slack]
}
proc report_read_path {stage report} {
    set channel [open $report w]
    foreach scene {func_slow func_fast} {
        set mean [register_mean $scene]
        puts $channel [format "%s %s: flip-flop mean %.3f ns" $stage $scene $mean]
        foreach sram [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
            set name [get_full_name $sram]
            set captures [capture_pins $name]
            set times [lmap pin $captures { clock_arrival $pin $scene }]
            set clock [clock_arrival [get_pins $name/A_CLK] $scene]
            set line [format "%s %s: %s A_CLK %+.3f ns, read_data %+.3f to %+.3f ns from the mean, read path setup %s ns" \
                $stage $scene $name [expr {$clock - $mean}] [expr {[tcl::mathfunc::min {*}$times] - $mean}] \
                [expr {[tcl::mathfunc::max {*}$times] - $mean}] [worst_slack -through [get_pins $name/A_DOUT*] -to [capture_data_pins $name] -path_delay max -scenes $scene]]
            foreach group {A_DIN* A_ADDR* A_BM* {A_MEN A_WEN A_REN}} {
                set pins [get_pins [lmap pin $group { string cat $name / $pin }]]
                set setup [worst_slack -to $pins -path_delay max -scenes $scene]
                set hold [worst_slack -to $pins -path_delay min -scenes $scene]
                append line ", [lindex $group 0] setup $setup hold $hold"
            }
            puts $line
            puts $channel $line
        }
    }
    close $channel
}
report_read_path cts-schedule $reports/4_cts_schedule_read_path.rpt
report_scenes cts-tree $reports/4_cts_tree_timing.rpt

# Repair setup, then hold at both corners and in both modes
# Hold into the SRAMs needs a margin of 0.1 ns, because their data inputs have large hold times.
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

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
        set master [[$iterm getInst] getMaster]
        if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
            foreach out [[$iterm getInst] getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend frontier [$out getNet] }
            }
        }
    }
    set widest [expr {max($widest, $loads)}]
}
puts "cts: the scan enable tree drives at most $widest loads from one net"
if {$widest > 8} { error "cts: scan_en has a net with $widest loads" }

# Report timing, skew and area
report_sram_clocks cts $reports/4_cts_sram_clocks.rpt
report_read_path cts $reports/4_cts_read_path.rpt
report_scenes cts $reports/4_cts_timing.rpt
report_clock_skew -digits 3 >> $reports/4_cts_skew.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -fields {fanout cap slew} -digits 3 > $reports/4_cts_paths.rpt
report_checks -path_delay min -scenes func_fast -group_path_count 5 -digits 3 >> $reports/4_cts_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_electrical.rpt
report_design_area
report_cell_usage

write_db $results/4_cts.odb
write_def $results/4_cts.def
