# AXI4-Stream readout

set readout_inputs [get_ports daq_tready]
set readout_outputs [get_ports {daq_tdata* daq_tvalid daq_tlast}]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$core_edge -max 16.0 $readout_inputs
    set_output_delay {*}$core_edge -max 16.0 $readout_outputs
} else {
    set_input_delay {*}$core_edge -max 2.9 $readout_inputs
    set_output_delay {*}$core_edge -max 2.9 $readout_outputs
}
set_input_delay {*}$core_edge -min 0.0 $readout_inputs
set_output_delay {*}$core_edge -min 0.0 $readout_outputs
