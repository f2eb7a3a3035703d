# Top timing scenes

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_lef $::env(QUAD_LEF)
set_thread_count $::env(NUM_CORES)

# Return the name that a Liberty file gives its library
proc library_name {file} {
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} { close $channel; return $name }
    }
    close $channel
    error "scenes: $file names no library"
}

# Read the kit and the partition views of both corners
set slow_libraries {}
set fast_libraries {}
foreach file [concat $::env(LIB_FILES) [list $::env(QUAD_LIB_SLOW)]] {
    read_liberty $file
    lappend slow_libraries [library_name $file]
}
foreach file [concat $::env(FAST_LIB_FILES) [list $::env(QUAD_LIB_FAST)]] {
    read_liberty $file
    lappend fast_libraries [library_name $file]
}
set_dont_use $::env(TOP_DONT_USE)

# Read the three modes' constraints and time each at the slow and the fast corner
proc read_scenes {} {
    array set sdc [list func $::env(SDC_FILE) shift $::env(TOP_SHIFT_SDC) mbist $::env(TOP_MBIST_SDC)]
    foreach mode {func shift mbist} {
        read_sdc -mode $mode $sdc($mode)
        if {$mode ni $::scene_modes} {
            lappend ::scene_modes $mode
            define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries
            define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries
        }
    }
}
set scene_modes {}

# Print the worst setup and hold slack of each scene and write them to a report
proc report_scenes {stage report} {
    set channel [open $report w]
    foreach scene [concat {*}[lmap mode $::scene_modes { list ${mode}_slow ${mode}_fast }]] {
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                set line [format "%s: %-10s %-5s %8.3f %s" $stage $scene $check [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
            } else {
                set line [format "%s: %-10s %-5s %8s" $stage $scene $check none]
            }
            puts $line
            puts $channel $line
        }
    }
    close $channel
    puts "$stage: TNS setup [format %.3f [sta::total_negative_slack -max]] ns, hold [format %.3f [sta::total_negative_slack -min]] ns"
}
