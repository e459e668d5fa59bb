# CLOCKS
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift: the scan flip-flops take their scan input, the clamps are open and
# the tiles are out of reset.
set_case_analysis 1 [get_ports {test_mode scan_enable}]

source constraints/ivh_top_outside.sdc

# PORT BUDGETS
# 40% of the shift period on every port, against the clock of its interface
# or chain.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]
set core_inputs [concat $ingress_inputs $agent_inputs $l3_inputs $core_test_inputs]
set core_outputs [concat $ingress_outputs $agent_outputs $l3_outputs $core_test_outputs]
set register_port_inputs [concat $register_inputs $register_test_inputs]
set register_port_outputs [concat $register_outputs $register_test_outputs]

set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$register_port -max 4000 $register_port_inputs
set_input_delay {*}$register_port -min 0 $register_port_inputs
set_output_delay {*}$register_port -max 4000 $register_port_outputs
set_output_delay {*}$register_port -min 0 $register_port_outputs

source constraints/ivh_top_crossings.sdc
