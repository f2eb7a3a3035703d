# Test, BIST and reset ports

# Chains 0 to 18 run on clk_core and chain 19 on clk_ahb
set core_chain_in {}
set core_chain_out {}
for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_chain_in "scan_in\[$chain\]"
    lappend core_chain_out "scan_out\[$chain\]"
}
set core_test_inputs [get_ports [concat {scan_en test_mode mbist_en rst_core_n} $core_chain_in]]
set core_test_outputs [get_ports [concat {mbist_done mbist_fail} $core_chain_out]]
set ahb_test_inputs [get_ports {rst_ahb_n scan_in[19]}]
set ahb_test_outputs [get_ports {scan_out[19]}]

if {$lsm_mode eq "shift"} {
    set test_budget 16.0
} else {
    set test_budget 3.6
}
set_input_delay {*}$core_edge -max $test_budget $core_test_inputs
set_output_delay {*}$core_edge -max $test_budget $core_test_outputs
set_input_delay {*}$ahb_edge -max $test_budget $ahb_test_inputs
set_output_delay {*}$ahb_edge -max $test_budget $ahb_test_outputs
set_input_delay {*}$core_edge -min 0.0 $core_test_inputs
set_output_delay {*}$core_edge -min 0.0 $core_test_outputs
set_input_delay {*}$ahb_edge -min 0.0 $ahb_test_inputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_test_outputs
