# Timing word

set timing_word [get_ports tmg_*]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$core_edge -max 16.0 $timing_word
} else {
    set_input_delay {*}$core_edge -max 4.0 $timing_word
}
set_input_delay {*}$core_edge -min 0.0 $timing_word
