# PORT GROUPS
set ring_inputs [get_ports {ring_in_valid ring_in_token ring_in_seq[*] ring_in_payload[*] ring_out_ready}]
set ring_outputs [get_ports {ring_out_valid ring_out_token ring_out_seq[*] ring_out_payload[*] ring_in_ready}]
set agent_inputs [get_ports {agent_inv_ready agent_ack_valid agent_ack_data[*]}]
set agent_outputs [get_ports {agent_inv_valid agent_inv_data[*]}]
set control_inputs [get_ports {tile_reset agent_enable}]
set status_outputs [get_ports {ack_error ack_timeout}]
set stop_inputs [get_ports {stop_id[*]}]
set test_inputs [get_ports {test_mode scan_enable scan_in[*]}]
set test_outputs [get_ports {scan_out[*]}]

# OUTSIDE LOAD
set_load 4.0 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
