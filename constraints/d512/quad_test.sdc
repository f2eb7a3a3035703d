# Scan ports of the D512 partition

# u_quad0's scan pins lie about 3.8 mm of top wire from the south scan pins, 0.5 mm more than in
# revision 02, so the top keeps 0.5 ns more of the cycle in func and mbist (physical design guide,
# Derivative D512, Partition budgets)
set test_inputs [get_ports {scan_en test_mode scan_in*}]
set test_outputs [get_ports scan_out*]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$core_edge -max 18.0 $test_inputs
    set_output_delay {*}$core_edge -max 18.0 $test_outputs
} else {
    set_input_delay {*}$core_edge -max 6.1 $test_inputs
    set_output_delay {*}$core_edge -max 6.1 $test_outputs
}
set_input_delay {*}$core_edge -min 0.0 $test_inputs
set_output_delay {*}$core_edge -min 0.0 $test_outputs
