# Top placement

source flow/settings.tcl
source flow/kit.tcl
source flow/top_settings.tcl

read_lef $::env(QUAD_LEF)
read_liberty $::env(QUAD_LIB_SLOW)
set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/2_3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(TOP_SIGNAL_LAYERS)
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_ebufn_* sg13g2_einvn_*}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Put the spine registers and the rest of the netlist into the regions that the floorplan drew
# The scan swap rebuilt every flip-flop, so the groups are filled here rather than in the floorplan.
foreach region {spine0 spine1 spine2 spine3 strip} {
    set object [$block findRegion $region]
    if {$object eq "NULL"} { error "place: the floorplan has no region $region" }
    set group($region) [odb::dbGroup_create $object $region]
    set held($region) 0
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { continue }
    if {[regexp {^u_spine([0-3])\.} [$inst getName] -> index]} {
        set region spine$index
    } else {
        set region strip
    }
    $group($region) addInst $inst
    incr held($region)
}
foreach region {spine0 spine1 spine2 spine3 strip} {
    if {$held($region) == 0} { error "place: no cell for region $region" }
    puts "place: $held($region) cells held in $region"
}

# Add each cell that has joined the netlist to the region it stands in
# Port buffers, the placer's own buffers and repair buffers belong to no group, and the legalizer would
# push any of them that lands in a region out to the nearest free row. A buffer at a south-edge port
# stands in the power band, outside the core, so there a region up to a band's height away takes it.
proc join_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set joined 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} { continue }
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set reach 0
        if {$y < [$core yMin] || $y > [$core yMax]} { set reach [expr {round(45.0 * $::dbu)}] }
        set best ""
        set best_distance $reach
        foreach region [$block getRegions] {
            foreach area [$region getBoundaries] {
                set dx [expr {max(0, max([$area xMin] - $x, $x - [$area xMax]))}]
                set dy [expr {max(0, max([$area yMin] - $y, $y - [$area yMax]))}]
                if {$dx + $dy < $best_distance || ($dx + $dy == 0)} {
                    set best [$region getName]
                    set best_distance [expr {$dx + $dy}]
                }
            }
        }
        if {$best ne ""} {
            [$block findGroup $best] addInst $inst
            incr joined
        }
    }
    puts "place: $joined new cells joined the regions that they stand in"
}

# Place with timing, the partitions timed by their views
global_placement -timing_driven -density $::env(TOP_PLACE_DENSITY)
join_regions

# Buffer the outputs before the chains take their nets
buffer_ports -outputs

# Sort the top's own scan flip-flops by clock
set scan_family "[regsub {_\d+$} $::env(SCAN_CELL) {}]_*"
set ahb_registers {}
foreach register [all_registers -clock clk_ahb -edge_triggered] { dict set ahb_registers [string map {\\ {}} [get_full_name $register]] 1 }
set core_registers {}
foreach register [all_registers -clock clk_core -edge_triggered] { dict set core_registers [string map {\\ {}} [get_full_name $register]] 1 }
set core_flops {}
set ahb_flops {}
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} { continue }
    set name [string map {\\ {}} [$inst getName]]
    lassign [$inst getLocation] x y
    if {[dict exists $ahb_registers $name] && ![dict exists $core_registers $name]} {
        lappend ahb_flops [list $y $x $inst]
    } elseif {[dict exists $core_registers $name] && ![dict exists $ahb_registers $name]} {
        lappend core_flops [list $y $x $inst]
    } else {
        error "place: $name is clocked by neither or both clocks"
    }
}
puts "place: [llength $core_flops] scan flip-flops on clk_core, [llength $ahb_flops] on clk_ahb"

# Order a list of {y x inst} in bands of 40 um, north to south, east to west and back
proc snake {flops} {
    set flops [lsort -integer -decreasing -index 0 $flops]
    set top [lindex $flops 0 0]
    set band_height [expr {round(40.0 * $::dbu)}]
    set keyed {}
    foreach entry $flops {
        lassign $entry y x inst
        set band [expr {($top - $y) / $band_height}]
        lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $inst]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

# Stitch one chain from its scan_in port to the buffer of its scan_out port
# A chain must not end on the first stage of a synchronizer, so such a flop moves to the chain's head.
proc stitch {chain members} {
    set block [ord::get_db_block]
    set last [lindex $members end]
    if {[string match *sync.stage1* [$last getName]]} {
        set members [linsert [lrange $members 0 end-1] 0 $last]
    }
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $source
        set source [[$inst findITerm Q] getNet]
    }
    set port_buffer NULL
    foreach iterm [[[$block findBTerm "scan_out\[$chain\]"] getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq "NULL" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        error "place: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $source
    puts "place: chain $chain of [llength $members] flip-flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
}

# Stitch chains 16 to 18 on clk_core, split by height, and chain 19 on clk_ahb
# Chains 0 to 15 belong to the partitions and pass the top as wires.
set core_order [snake $core_flops]
set length [expr {([llength $core_order] + 2) / 3}]
for {set chain 16} {$chain < 19} {incr chain} {
    set start [expr {($chain - 16) * $length}]
    stitch $chain [lrange $core_order $start [expr {$start + $length - 1}]]
}
stitch 19 [snake $ahb_flops]

# Remove the tie-offs and buffers that drove the scan outputs in the netlist
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} { continue }
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} { continue }
            set net [$iterm getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} { set used 1 }
        }
        if {!$used} {
            odb::dbInst_destroy $inst
            incr removed
            set again 1
        }
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
}
puts "place: removed $removed unused tie-off and buffer cells"

# Buffer the inputs, scan inputs included
buffer_ports -inputs
join_regions
estimate_parasitics -placement
puts "place: after global placement and port buffers, WNS [format %.3f [sta::worst_slack -max]] ns"

# Repair slew, capacitance and fanout
# The library allows 2.5 ns of slew, which leaves the long spine nets on weak buffers, so the repair
# works to a tighter slew of its own. The ports that functional mode holds constant are freed for the
# repair and held again after it, because scan_en reaches every scan flip-flop and needs its tree.
set held_ports [get_ports {scan_en test_mode mbist_en}]
unset_case_analysis $held_ports
set_max_transition $::env(TOP_REPAIR_SLEW) [current_design]
repair_design
set_case_analysis 0 $held_ports
join_regions

# Legalize
detailed_placement
check_placement -verbose

# Refuse a scan flip-flop whose shift input was lost
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} { continue }
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { error "place: [$inst getName] has no shift input" }
}

# Join the supply pins of the new cells and refuse any left open
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open }
    }
}
if {$open} { error "place: $open supply pins are not on their net" }

# Refuse unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/3_place_check_setup.rpt
set channel [open $reports/3_place_check_setup.rpt]
set findings [string trim [read $channel]]
close $channel
if {$findings ne ""} {
    puts $findings
    error "place: the constraints leave gaps (see $reports/3_place_check_setup.rpt)"
}
puts "place: every endpoint is constrained"

# Report timing at the slow corner
report_worst_slack -max -digits 3 > $reports/3_place_timing.rpt
report_tns -max -digits 3 >> $reports/3_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end -digits 3 >> $reports/3_place_timing.rpt
report_checks -path_delay max -sort_by_slack -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} -digits 3 >> $reports/3_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area > $reports/3_place_area.rpt
puts "place: WNS [format %.3f [sta::worst_slack -max]] ns, TNS [format %.3f [sta::total_negative_slack -max]] ns"

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v
