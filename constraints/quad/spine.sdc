# Spine interface

set spine_inputs [get_ports {sp_rst_n sp_bx* sp_pre* sp_freeze* sp_stop* sp_rd_valid sp_rd_link* sp_rd_type* sp_rd_offset* sp_bist_en sp_bist_addr* sp_bist_bg sp_bist_value sp_bist_write sp_bist_read}]
set spine_outputs [get_ports {sp_rd_data* sp_rd_data_valid sp_locked* sp_error* sp_filled* sp_state* sp_bist_fail*}]

if {$lsm_mode eq "shift"} {
    set_input_delay {*}$core_edge -max 16.0 $spine_inputs
    set_output_delay {*}$core_edge -max 16.0 $spine_outputs
} else {
    set_input_delay {*}$core_edge -max 3.5 $spine_inputs
    set_output_delay {*}$core_edge -max 3.5 $spine_outputs
}
set_input_delay {*}$core_edge -min 0.0 $spine_inputs
set_output_delay {*}$core_edge -min 0.0 $spine_outputs
