# Stage runner of speed grade S150
#
# Runs one of the released stage scripts (STAGE_SCRIPT) unchanged, with S150's settings laid over the
# released ones: where the script sources the released partition or top settings, the S150 file of the same
# name in flow/s150/ is sourced right after, so that it holds only what differs at S150.

if {![info exists ::env(STAGE_SCRIPT)] || ![file exists $::env(STAGE_SCRIPT)]} {
    error "stage: STAGE_SCRIPT names no stage script"
}
set ::s150_overlays {flow/settings.tcl flow/s150/settings.tcl flow/top_settings.tcl flow/s150/top_settings.tcl}
set ::s150_overlaid {}
rename source s150_released_source
proc source {args} {
    set result [uplevel 1 [list s150_released_source {*}$args]]
    set file [lindex $args end]
    if {[dict exists $::s150_overlays $file]} {
        uplevel 1 [list s150_released_source [dict get $::s150_overlays $file]]
        lappend ::s150_overlaid $file
    }
    return $result
}
puts "stage: $::env(STAGE_SCRIPT) with the settings of speed grade S150"
s150_released_source $::env(STAGE_SCRIPT)
if {![llength $::s150_overlaid]} { error "stage: $::env(STAGE_SCRIPT) sourced no settings that S150 lays over" }
