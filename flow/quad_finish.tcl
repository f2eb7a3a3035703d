# Partition final database, netlist and parasitics

source flow/settings.tcl
source flow/kit_scenes.tcl

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
read_db $results/$::env(ROUTED_DB)
set ::clock_tree_built 1
read_scenes
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# Refuse a layout that is not clean
drt::check_drc -output_file $reports/6_final_drc.rpt
set channel [open $reports/6_final_drc.rpt]
set markers [read $channel]
close $channel
set violations [regexp -all -line {^\s*violation type} $markers]
if {!$violations && [string trim $markers] ne ""} { error "finish: the checker's report holds lines that are no violations" }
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

# Write the final database, DEF, netlist and constraints
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_sdc -no_timestamp $results/6_final.sdc

# The final parasitics and timing come from OpenROAD's extraction, one session for each mode and corner
# (flow/timing.mk)
report_design_area
report_cell_usage > $reports/6_final_cells.rpt

# Write a copy of the netlist without the scan outputs for the equivalence check
foreach bterm [$block getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog $results/6_final.eq.v
puts "finish: wrote 6_final.odb, .def, .v, .sdc and .eq.v; the parasitics come from OpenROAD's extraction (flow/timing.mk)"
