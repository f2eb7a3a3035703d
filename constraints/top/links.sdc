# Raw and decoded links

set raw_links [get_ports rx_data*]
set decoded_links [get_ports {dec_data* dec_k* dec_valid* dec_err*}]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$core_edge -max 16.0 $raw_links
    set_output_delay {*}$core_edge -max 16.0 $decoded_links
} else {
    set_input_delay {*}$core_edge -max 3.3 $raw_links
    set_output_delay {*}$core_edge -max 3.6 $decoded_links
}
set_input_delay {*}$core_edge -min 0.0 $raw_links
set_output_delay {*}$core_edge -min 0.0 $decoded_links
