# AHB-Lite register port

set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$ahb_edge -max 16.0 $ahb_inputs
    set_output_delay {*}$ahb_edge -max 16.0 $ahb_outputs
} else {
    set_input_delay {*}$ahb_edge -max 10.0 $ahb_inputs
    set_output_delay {*}$ahb_edge -max 10.0 $ahb_outputs
}
set_input_delay {*}$ahb_edge -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_edge -min 0.0 $ahb_outputs
