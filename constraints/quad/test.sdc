# Scan ports

set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$core_edge -max 18.0 $test_inputs
    set_output_delay {*}$core_edge -max 18.0 $test_outputs
} else {
    set_input_delay {*}$core_edge -max 5.6 $test_inputs
    set_output_delay {*}$core_edge -max 5.6 $test_outputs
}
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -min 0.0 $test_outputs
