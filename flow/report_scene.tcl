# Timing of a routed stage in one mode and corner

source flow/settings.tcl

foreach name {REPORT_STAGE REPORT_MODE REPORT_CORNER REPORT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "report: $name is not set" }
}
set results $::env(RESULTS_DIR)
set stage $::env(REPORT_STAGE)
set corner $::env(REPORT_CORNER)
set scene $::env(REPORT_MODE)_$corner
array set libraries [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
if {![info exists libraries($corner)]} { error "report: no corner $corner" }

# Read the libraries and the stage
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib $libraries($corner) { read_liberty $lib }
if {[info exists ::env(REPORT_WITH_QUAD)] && $::env(REPORT_WITH_QUAD)} {
    read_lef $::env(QUAD_LEF)
    read_liberty [expr {$corner eq "slow" ? $::env(QUAD_LIB_SLOW) : $::env(QUAD_LIB_FAST)}]
}
set_thread_count $::env(NUM_CORES)
read_db $results/$stage.odb

# Read the corner's parasitics before the constraints
# The SDC picks the reference register of the port budgets from the clock arrivals when it is read.
set spef $results/$stage.$corner.spef
if {![file exists $spef]} { error "report: no parasitics $spef" }
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The worst setup and hold slack over every path group
set file $results/reports/$stage.$scene.rpt
set channel [open $file w]
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { close $channel; error "report: no $check path in $scene" }
    set path [lindex $paths 0]
    set line [format "%s: %-10s %-5s %8.3f %s" $stage $scene $check [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
    puts $line
    puts $channel $line
}
close $channel
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 3 >> $file
report_checks -path_delay min -group_path_count 3 -digits 3 >> $file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
report_clock_skew -digits 3 >> $file
