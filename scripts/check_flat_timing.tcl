# Flat timing across the hierarchy

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report $::env(FLAT_REPORT)
puts "flat: $mode mode at the $corner corner"

# Read the kit's views of the corner, and no view of the partition
foreach lib $::env(FLAT_LIBS) { read_liberty $lib }
set_thread_count $::env(NUM_CORES)

# Read both levels' netlists and join them under the top
read_verilog $::env(QUAD_NETLIST)
read_verilog $::env(TOP_NETLIST)
# The cell names are revision 02's unless the caller gives a derivative's
set top_module [expr {[info exists ::env(TOP_MODULE)] ? $::env(TOP_MODULE) : "lsm_top"}]
set quad_module [expr {[info exists ::env(QUAD_MODULE)] ? $::env(QUAD_MODULE) : "lsm_quad"}]
link_design $top_module
set quads [get_cells -filter "ref_name == $quad_module" *]
if {[llength $quads] != 4} { error "flat: $top_module holds [llength $quads] instances of $quad_module, not 4" }

# Read the top's parasitics and the partition's for each instance
read_spef $::env(TOP_SPEF)
foreach quad $quads { read_spef -path [get_full_name $quad] $::env(QUAD_SPEF) }

# Read the mode's constraints on the propagated trees
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(FLAT_EXTRA)]} {
    puts "flat: sourcing $::env(FLAT_EXTRA)"
    source $::env(FLAT_EXTRA)
}

# A driver whose net has no load has nothing to time and no wire to extract: the spare cells' open outputs
# and an input port that nothing reads
proc net_loads {name} {
    set port [get_ports -quiet $name]
    set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects [get_pins -quiet $name]]}]
    if {![llength $net]} { return 0 }
    expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
        + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}
}

# Refuse a run where a net that is driven and loaded has no parasitics
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} { error "flat: the parasitics report was not understood" }
set missing {}
foreach line [lsearch -all -inline -regexp [split $text \n] {^\s+\S}] {
    if {[net_loads [string trim $line]]} { lappend missing [string trim $line] }
}
puts "flat: [llength $missing] loaded nets without parasitics"
if {[llength $missing]} {
    puts [join [lrange $missing 0 9] \n]
    error "flat: parasitics are missing on [llength $missing] nets"
}

# Report the worst setup and hold paths across the levels
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set setup_total [sta::total_negative_slack -max]
set hold_total [sta::total_negative_slack -min]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $report
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $report
report_checks -path_delay max -format end -group_path_count 30 -digits 3 >> $report
report_checks -path_delay min -format end -group_path_count 30 -digits 3 >> $report

# Report the worst paths through the pins that the caller names, such as one partition's scan ports
if {[info exists ::env(FLAT_THROUGH)]} {
    foreach pattern $::env(FLAT_THROUGH) {
        set pins [get_pins -quiet $pattern]
        if {![llength $pins]} { error "flat: no pin matches $pattern" }
        foreach {kind delay} {setup max hold min} {
            set paths [find_timing_paths -through $pins -path_delay $delay]
            if {![llength $paths]} { error "flat: no $kind path runs through $pattern" }
            set path [lindex $paths 0]
            puts [format "flat: %s %s %s through %s %.3f ns, %s to %s" $mode $corner $kind $pattern [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
}
set line [format "flat: %s %s setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" $mode $corner $setup $setup_total $hold $hold_total]
puts $line
if {$setup < 0 || $hold < 0} {
    puts "flat: FAIL, $mode at the $corner corner misses timing (see $report)"
    exit 1
}
puts "flat: PASS, $mode at the $corner corner"
