# Stage runner of revision 03

# Runs a released stage script (STAGE_SCRIPT) unchanged. Where the script sources the released partition or
# top settings, the grade's files are sourced right after, in their order, so that each holds only what
# differs. A grade that lays its settings over another's sets grade_overlays before sourcing this runner.
if {![info exists ::env(STAGE_SCRIPT)] || ![file exists $::env(STAGE_SCRIPT)]} {
    error "stage: STAGE_SCRIPT names no stage script"
}
if {![info exists ::grade_overlays]} {
    set ::grade_name "revision 03"
    set ::grade_overlays {
        flow/settings.tcl {flow/r03/settings.tcl}
        flow/top_settings.tcl {flow/r03/top_settings.tcl}
    }
}
set ::grade_overlaid {}

# Source the grade's files after the released settings
rename source grade_released_source
proc source {args} {
    set result [uplevel 1 [list grade_released_source {*}$args]]
    set file [lindex $args end]
    if {[dict exists $::grade_overlays $file]} {
        foreach overlay [dict get $::grade_overlays $file] {
            uplevel 1 [list grade_released_source $overlay]
        }
        lappend ::grade_overlaid $file
    }
    return $result
}

puts "stage: $::env(STAGE_SCRIPT) with the settings of $::grade_name"
grade_released_source $::env(STAGE_SCRIPT)
if {![llength $::grade_overlaid]} { error "stage: $::env(STAGE_SCRIPT) sourced no settings that $::grade_name lays over" }
