# PORT GROUPS
set ingress_inputs [get_ports {ingress_valid ingress_data[*] completion_ready}]
set ingress_outputs [get_ports {ingress_ready completion_valid completion_data[*]}]
set agent_inputs [get_ports {agent*_inv_ready agent*_ack_valid agent*_ack_data[*]}]
set agent_outputs [get_ports {agent*_inv_valid agent*_inv_data[*]}]
set l3_inputs [get_ports {l3_in_data[*]}]
set l3_outputs [get_ports {l3_out_data[*]}]
set register_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set register_outputs [get_ports {cfg_ack cfg_rdata[*]}]

# Chains 0 to 17 shift on clk (the tiles' sixteen and two of the top's), and
# chain 18 on cfg_clk.
set core_chains {}
for {set chain 0} {$chain < 18} {incr chain} {
  lappend core_chains $chain
}
set core_test_inputs [get_ports [concat test_mode scan_enable [lmap chain $core_chains {string cat scan_in\[$chain\]}]]]
set core_test_outputs [get_ports [lmap chain $core_chains {string cat scan_out\[$chain\]}]]
set register_test_inputs [get_ports {scan_in[18]}]
set register_test_outputs [get_ports {scan_out[18]}]

# OUTSIDE DRIVER AND LOAD
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# OCV
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
