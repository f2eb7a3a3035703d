# Kit views and timing scenes

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
foreach lib [concat $::env(LIB_FILES) $::env(FAST_LIB_FILES)] { read_liberty $lib }
set_thread_count $::env(NUM_CORES)
set_dont_use $::env(DONT_USE_CELLS)

# Take the router's own steps from its hooks where it has them
proc router_estimates {} {}
proc router_cts_options {} { return {} }
if {[info exists ::env(PNR_HOOKS)]} { source $::env(PNR_HOOKS) }

# Read both modes' constraints and time each at the slow and the fast corner
proc read_scenes {} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    set slow [lmap file $::env(LIB_FILES) { file rootname [file tail $file] }]
    set fast [lmap file $::env(FAST_LIB_FILES) { file rootname [file tail $file] }]
    if {![info exists ::scenes_defined]} {
        set ::scenes_defined 1
        define_scene func_slow -mode func -liberty $slow
        define_scene func_fast -mode func -liberty $fast
        define_scene shift_slow -mode shift -liberty $slow
        define_scene shift_fast -mode shift -liberty $fast
    }
}

# Print the worst setup and hold slack of each scene, and write them to a report
proc report_scenes {stage report} {
    set channel [open $report w]
    foreach scene {func_slow func_fast shift_slow shift_fast} {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            set slack [expr {[llength $ends] ? [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]] : "none"}]
            set line "$stage: $scene $check [format %-8s $slack] [expr {[llength $ends] ? [get_full_name [[lindex $ends 0] pin]] : {}}]"
            puts $line
            puts $channel $line
        }
    }
    close $channel
    report_tns -max -digits 3
    report_tns -min -digits 3
}
