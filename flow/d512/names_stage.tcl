# Runner of derivative D512 for a released script that reads no settings

# Runs STAGE_SCRIPT, such as the hand-off's port arcs (flow/handoff_arcs.tcl), with the SRAM macro, the
# partition and the top renamed to D512's cells as flow/d512/stage.tcl renames them. That runner refuses a
# script that reads none of the settings it lays over, and it is left as it is because every D512 layout
# stage's stamp holds its content. This one refuses a script that sources a settings file, since it lays no
# D512 settings over it.
if {![info exists ::env(STAGE_SCRIPT)] || ![file exists $::env(STAGE_SCRIPT)]} {
    error "stage: STAGE_SCRIPT names no script"
}
set ::d512_settings {flow/settings.tcl flow/top_settings.tcl flow/d512/settings.tcl flow/d512/top_settings.tcl}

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

# Source released flow files renamed, D512's own and the constraints as they are, and no settings
rename source d512_plain_source
proc source {args} {
    set file [lindex $args end]
    if {$file in $::d512_settings} {
        error "stage: $::env(STAGE_SCRIPT) sources $file; run it through flow/d512/stage.tcl"
    }
    if {[string match flow/d512/* $file] || ![string match flow/* $file]} {
        return [uplevel 1 [list d512_plain_source {*}$args]]
    }
    return [uplevel 1 [list eval [d512_text $file]]]
}

puts "stage: $::env(STAGE_SCRIPT) with the names of derivative D512, and no settings"
eval [d512_text $::env(STAGE_SCRIPT)]
