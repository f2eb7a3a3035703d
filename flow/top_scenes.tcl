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
# With a routed stage's path, each corner's scenes take that stage's parasitics of the corner
# (flow/extract.tcl), and the constraints are read again once the scenes have them, so that the port
# budgets count from the clock arrivals on the extracted tree.
proc read_scenes {{parasitics {}}} {
    array set sdc [list func $::env(SDC_FILE) shift $::env(TOP_SHIFT_SDC) mbist $::env(TOP_MBIST_SDC)]
    set rc {}
    if {$parasitics ne ""} {
        foreach corner {slow fast} {
            if {![file exists $parasitics.$corner.spef]} { error "scenes: no parasitics $parasitics.$corner.spef" }
            read_spef -name rc_$corner $parasitics.$corner.spef
        }
        set rc [list -spef]
    }
    foreach mode {func shift mbist} {
        read_sdc -mode $mode $sdc($mode)
        if {$mode ni $::scene_modes} {
            lappend ::scene_modes $mode
            define_scene ${mode}_slow -mode $mode -liberty $::slow_libraries {*}[expr {$rc ne "" ? "-spef rc_slow" : ""}]
            define_scene ${mode}_fast -mode $mode -liberty $::fast_libraries {*}[expr {$rc ne "" ? "-spef rc_fast" : ""}]
        }
    }
    if {$parasitics ne ""} {
        foreach mode {func shift mbist} { read_sdc -mode $mode $sdc($mode) }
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

# Hold the buffers and inverters of the trees of the ports that functional mode holds constant
# The timing repair does not time a net under case analysis: its buffer removal stripped the test_mode
# tree that placement built, and its sizing left an inv_1 to drive the partitions' test_mode pins over
# 1.8 mm, with 2.9 ns of slew against their views' 2.5. The trees' buffers and inverters are held while
# the timing is repaired, and freed after, and each that drives a partition pin is first made the
# strongest of its kind. Their nets stay free: the reset's test-mode multiplexer hangs on the test_mode
# net, and the repair must size it.
proc hold_tree_buffers {held} {
    set block [ord::get_db_block]
    set frontier {}
    set cells 0
    set upsized 0
    foreach port {scan_en test_mode mbist_en} {
        set net [[$block findBTerm $port] getNet]
        if {$net ne "NULL"} { lappend frontier $net }
    }
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} { continue }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(sg13g2_(buf|inv))_\d+$} $master -> kind]} { continue }
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"} { continue }
                set out_net [$output getNet]
                lappend frontier $out_net
                if {!$held || $master eq "${kind}_16"} { continue }
                foreach load [$out_net getITerms] {
                    if {[[[$load getInst] getMaster] isBlock]} {
                        $inst swapMaster [[ord::get_db] findMaster ${kind}_16]
                        incr upsized
                        break
                    }
                }
            }
            $inst setDoNotTouch $held
            incr cells
        }
    }
    if {$upsized} { puts "held trees: $upsized drivers of partition pins made the strongest of their kind" }
    return $cells
}
