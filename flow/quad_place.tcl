# Partition placement

source flow/settings.tcl
source flow/kit.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/2_3_pdn.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Refuse a macro outside the core, off the grid, unfixed or overlapping another
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} { error "place: macro $name lies outside the core" }
    if {[$box xMin] % 5 || [$box yMin] % 5} { error "place: macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { error "place: macro $name is not fixed" }
    foreach other $macros {
        if {$other eq $inst} continue
        set o [$other getBBox]
        if {[$box xMin] < [$o xMax] && [$o xMin] < [$box xMax] && [$box yMin] < [$o yMax] && [$o yMin] < [$box yMax]} {
            error "place: macros $name and [$other getName] overlap"
        }
    }
}
puts "place: [llength $macros] macros inside the core, fixed and apart"

# Place globally with timing at the slow corner
set placement_options [list -density $::env(PLACE_DENSITY)]
if {$::env(GPL_TIMING_DRIVEN)} { lappend placement_options -timing_driven }
if {$::env(GPL_ROUTABILITY_DRIVEN)} { lappend placement_options -routability_driven }
global_placement {*}$placement_options

# Buffer the outputs, so that each scan_out port has a buffer for its chain to drive
buffer_ports -outputs

# Stitch the scan chains by location
# The flip-flops are cut by height into one strip for each scan_in port. Each strip is walked in an
# even number of bands, east to west and back, so that every chain starts and ends near the east edge,
# where the scan ports are.
# Placement may have resized some flip-flops, so every drive of the scan cell is taken.
set scan_family "[regsub {_\d+$} $::env(SCAN_CELL) {}]_*"
set flops {}
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} continue
    lappend flops [list [lindex [$inst getLocation] 1] $inst]
}
set flops [lmap entry [lsort -integer -decreasing -index 0 $flops] { lindex $entry 1 }]
set chains [llength [lsearch -all -glob [lmap port [$block getBTerms] { $port getName }] {scan_in\[*\]}]]
if {$chains == 0} { error "place: the design has no scan_in ports" }
set length [expr {([llength $flops] + $chains - 1) / $chains}]
set band_height [expr {40.0 * $dbu}]
for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    set top [lindex [[lindex $strip 0] getLocation] 1]
    set bottom [lindex [[lindex $strip end] getLocation] 1]
    set bands [expr {max(2, 2 * round(($top - $bottom) / (2 * $band_height)))}]
    set step [expr {max(1.0, ($top - $bottom + 1.0) / $bands)}]
    set keyed {}
    foreach inst $strip {
        lassign [$inst getLocation] x y
        set band [expr {min($bands - 1, int(($top - $y) / $step))}]
        lappend keyed [list $band [expr {$band % 2 ? $x : -$x}] $inst]
    }
    set members [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst $members {
        set shift_in [$inst findITerm SCD]
        $shift_in disconnect
        $shift_in connect $source
        set source [[$inst findITerm Q] getNet]
    }

    # Drive the scan_out buffer from the last flip-flop instead of its tie-off
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_buffer NULL
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} { set port_buffer [$iterm getInst] }
    }
    if {$port_buffer eq "NULL" || ![string match sg13g2_buf_* [[$port_buffer getMaster] getName]]} {
        error "place: scan_out\[$chain\] has no port buffer"
    }
    set buffer_input [$port_buffer findITerm A]
    $buffer_input disconnect
    $buffer_input connect $source
    puts "place: chain $chain of [llength $members] flip-flops, scan_in\[$chain\] to scan_out\[$chain\]"
}

# Remove the tie-offs and buffers that drove the scan outputs
set removed 0
set again 1
while {$again} {
    set again 0
    foreach inst [$block getInsts] {
        if {![regexp {^sg13g2_(buf|inv|tielo|tiehi)} [[$inst getMaster] getName]]} continue
        set used 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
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
set empty {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { lappend empty $net }
}
foreach net $empty { odb::dbNet_destroy $net }
puts "place: removed $removed unused tie-off and buffer cells"

# Buffer the inputs, scan inputs included
buffer_ports -inputs

# Repair slew, load and fanout, scan enable included
# The ports that functional mode holds constant are freed for the repair and held again after it,
# because scan_en reaches every scan flip-flop and needs its own buffer tree.
estimate_parasitics -placement
set held_ports [get_ports {scan_en test_mode}]
unset_case_analysis $held_ports
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 $held_ports

# Legalize
detailed_placement
check_placement -verbose

# Refuse a scan flip-flop whose shift input was lost
foreach inst [$block getInsts] {
    if {![string match $scan_family [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SCD] getNet] eq "NULL"} { error "place: [$inst getName] has no shift input" }
}

# Join the supply pins of the new cells and refuse any left open
global_connect
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne [expr {$type eq "POWER" ? "VDD" : "VSS"}]} { incr open }
    }
}
if {$open} { error "place: $open supply pins are not on their net" }

# Refuse unconstrained endpoints
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks > $reports/3_place_check_setup.rpt
set findings [string trim [read [set channel [open $reports/3_place_check_setup.rpt]]]]
close $channel
if {$findings ne ""} {
    puts $findings
    error "place: the constraints leave gaps (see $reports/3_place_check_setup.rpt)"
}
puts "place: every endpoint is constrained"

# Report timing at the slow corner
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -max -digits 3 > $reports/3_place_timing.rpt
report_tns -max -digits 3 >> $reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew} -digits 3 >> $reports/3_place_timing.rpt

# Report hold before repair, which waits for the clock tree
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_worst_slack -min -digits 3 > $reports/3_place_hold.rpt
report_tns -min -digits 3 >> $reports/3_place_hold.rpt
report_checks -path_delay min -group_path_count 10 -format end -digits 3 >> $reports/3_place_hold.rpt

# Report the electrical limits and the area
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt
report_design_area
report_design_area > $reports/3_place_area.rpt

write_db $results/3_place.odb
write_def $results/3_place.def
write_verilog $results/3_place.v

# Write a copy of the netlist without the scan outputs for the equivalence check
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results/3_place.eq.v
