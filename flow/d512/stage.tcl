# Stage runner of derivative D512

# Runs one released stage script (STAGE_SCRIPT) with D512's names and settings. The released scripts and
# settings files name the revision 02 cells, so each is read with the SRAM macro, the partition and the top
# renamed to D512's cells, and where one sources the released partition or top settings, D512's file of the
# same name in flow/d512/ is sourced right after it, so that it holds only what differs.
if {![info exists ::env(STAGE_SCRIPT)] || ![file exists $::env(STAGE_SCRIPT)]} {
    error "stage: STAGE_SCRIPT names no stage script"
}
set ::d512_overlays {flow/settings.tcl flow/d512/settings.tcl flow/top_settings.tcl flow/d512/top_settings.tcl}
set ::d512_overlaid {}

# Read a released file with D512's cell names
proc d512_text {file} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    set text [string map {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} $text]
    regsub -all {\mlsm_quad(?![0-9A-Za-z]|_d512|_s150)} $text lsm_quad_d512 text
    regsub -all {\mlsm_top(?![0-9A-Za-z]|_d512|_s150|_eco1)} $text lsm_top_d512 text
    return $text
}

# Source released flow files renamed, D512's own as they are
rename source d512_plain_source
proc source {args} {
    set file [lindex $args end]
    if {[string match flow/d512/* $file] || ![string match flow/* $file]} {
        return [uplevel 1 [list d512_plain_source {*}$args]]
    }
    set result [uplevel 1 [list eval [d512_text $file]]]
    if {[dict exists $::d512_overlays $file]} {
        uplevel 1 [list d512_plain_source [dict get $::d512_overlays $file]]
        lappend ::d512_overlaid $file
    }
    return $result
}

puts "stage: $::env(STAGE_SCRIPT) with the names and settings of derivative D512"
if {[string match flow/d512/* $::env(STAGE_SCRIPT)]} {
    d512_plain_source $::env(STAGE_SCRIPT)
} else {
    eval [d512_text $::env(STAGE_SCRIPT)]
}
if {![llength $::d512_overlaid]} { error "stage: $::env(STAGE_SCRIPT) sourced no settings that D512 lays over" }
