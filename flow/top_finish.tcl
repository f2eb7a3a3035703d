# Top final database, netlist and parasitics

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/5_3_eco.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Refuse a layout that is not clean
detailed_route -check_only -output_drc $reports/6_final_drc.rpt
set violations [detailed_route_num_drvs]
set antennas [check_antennas -report_file $reports/6_final_antenna.rpt]
check_placement -verbose
if {$violations || $antennas} { error "finish: $violations routing and $antennas antenna violations" }

# Refuse a supply pin that is not on its net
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
if {$open} { error "finish: $open supply pins are not on their net" }

# Count the spare, decap and fill cells against the rest
set spares 0
set decap_area 0.0
set fill_area 0.0
set logic 0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[string match sg13g2_decap_* [$master getName]]} {
        set decap_area [expr {$decap_area + $area}]
    } elseif {[string match sg13g2_fill_* [$master getName]]} {
        set fill_area [expr {$fill_area + $area}]
    } else {
        incr logic
        if {[regexp {^spare_\d+_\d+$} [$inst getName]]} { incr spares }
    }
}
puts [format "finish: %d spare cells, tie cells aside, in %d instances (%.2f%%), decap %.1f%% of the filler area" \
    $spares $logic [expr {100.0 * $spares / $logic}] [expr {100.0 * $decap_area / ($decap_area + $fill_area)}]]

# Write the final database, DEF, netlist and constraints
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
puts "finish: wrote 6_final.odb, .def and .v; the parasitics come from OpenROAD's extraction (flow/timing.mk)"
