# Slack of the endpoints that ECO 1 changes

source flow/settings.tcl
source flow/top_settings.tcl
source flow/top_scenes.tcl

read_db $::env(ENDPOINT_DB).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_scenes $::env(ENDPOINT_DB)
set_propagated_clock [all_clocks]

# Write each endpoint's worst setup and hold slack over every scene
set channel [open $::env(ENDPOINT_REPORT) w]
foreach pattern {u_drain_arb.daq_tdata\[7\]* u_drain_arb.skid_data\[7\]* u_ahb_regs.resp_rdata\[0\]* u_ahb_regs.resp_rdata\[1\]*} {
    set cells [get_cells $pattern]
    if {[llength $cells] != 1} { error "endpoints: [llength $cells] registers match $pattern" }
    set pin [get_pins -of_objects $cells -filter "name == D"]
    set line [format "%-40s" [get_full_name $pin]]
    foreach {check delay} {setup max hold min} {
        set worst ""
        foreach scene {func_slow func_fast shift_slow shift_fast mbist_slow mbist_fast} {
            foreach path [find_timing_paths -to $pin -path_delay $delay -scenes $scene] {
                set slack [sta::time_sta_ui [$path slack]]
                if {$worst eq "" || $slack < $worst} { set worst [list $slack $scene [get_full_name [$path startpoint]]] }
            }
        }
        if {$worst eq ""} { error "endpoints: no $check path to [get_full_name $pin]" }
        append line [format "  %s %7.3f %-10s %s" $check {*}$worst]
    }
    puts "endpoints: $line"
    puts $channel $line
}
close $channel
