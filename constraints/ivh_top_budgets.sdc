# PORT BUDGETS
# Every budget counts from the mean clock arrival at the registers, and every
# -min is 0.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register_port [at_mean_arrival cfg_clk]

# Mesh ingress and completion
set_input_delay {*}$core -max 400 $ingress_inputs
set_input_delay {*}$core -min 0 $ingress_inputs
set_output_delay {*}$core -max 400 $ingress_outputs
set_output_delay {*}$core -min 0 $ingress_outputs

# Agent links and acknowledges
set_input_delay {*}$core -max 355 $agent_inputs
set_input_delay {*}$core -min 0 $agent_inputs
set_output_delay {*}$core -max 355 $agent_outputs
set_output_delay {*}$core -min 0 $agent_outputs

# L3 crossing bus
set_input_delay {*}$core -max 445 $l3_inputs
set_input_delay {*}$core -min 0 $l3_inputs
set_output_delay {*}$core -max 445 $l3_outputs
set_output_delay {*}$core -min 0 $l3_outputs

# Register port
set_input_delay {*}$register_port -max 2000 $register_inputs
set_input_delay {*}$register_port -min 0 $register_inputs
set_output_delay {*}$register_port -max 2000 $register_outputs
set_output_delay {*}$register_port -min 0 $register_outputs

# Test ports, 40% of their chain's clock period as in shift
set_input_delay {*}$core -max 355.5 $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs

# In the functional modes no receiver samples scan_out, and the tile chains
# reach it through clamps that stand beside the tile pins, up to 300 um from
# the west edge. It keeps a 100 ps budget so that the path stays timed; the
# shift SDC holds it to 40% of the shift period.
set_output_delay {*}$core -max 100 $core_test_outputs
set_output_delay {*}$core -min 0 $core_test_outputs
set_input_delay {*}$register_port -max 2000 $register_test_inputs
set_input_delay {*}$register_port -min 0 $register_test_inputs
set_output_delay {*}$register_port -max 2000 $register_test_outputs
set_output_delay {*}$register_port -min 0 $register_test_outputs
