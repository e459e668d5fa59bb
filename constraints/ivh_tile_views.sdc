# CLOCK
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan is off in functional use.
set_case_analysis 0 [get_ports {test_mode scan_enable}]

source constraints/ivh_tile_outside.sdc

# PORT BUDGETS
# Inputs from the spine and the agent strip get -min -40 because the top holds
# the skew between a tile and its registers to 40 ps. On the ring the sender
# holds its outputs for the 40 ps of neighbour skew and the receiver's inputs
# keep -min 0. The valid bit has 230 ps for the receiver's skid and select
# logic at SS, too little for pads worth 48 ps at FF: with the pads at the
# receiver the routed tile missed hold there by 14.4 ps.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# Ring hop
set_input_delay {*}$core -max 431.8 $ring_inputs
set_input_delay {*}$core -min 0 $ring_inputs
set_output_delay {*}$core -max 500 $ring_outputs
set_output_delay {*}$core -min -40 $ring_outputs

# The valid bit passes the park compare in the sending tile but only the skid
# and select logic in the receiving one, so its hop is split 561.8, 30 and 230.
set_input_delay {*}$core -max 631.8 [get_ports ring_in_valid]
set_output_delay {*}$core -max 300 [get_ports ring_out_valid]

# Agent link and acknowledge
set_input_delay {*}$core -max 475 $agent_inputs
set_input_delay {*}$core -min -40 $agent_inputs
set_output_delay {*}$core -max 475 $agent_outputs
set_output_delay {*}$core -min -40 $agent_outputs

# Control and status to the spine
set_input_delay {*}$core -max 400 $control_inputs
set_input_delay {*}$core -min -40 $control_inputs
set_output_delay {*}$core -max 400 $status_outputs
set_output_delay {*}$core -min -40 $status_outputs

# The stop number is tied in the top, so its paths need no hold margin.
set_input_delay {*}$core -max 400 $stop_inputs
set_input_delay {*}$core -min 0 $stop_inputs

# Test ports, 40% of the period as in shift
set_input_delay {*}$core -max 355.5 $test_inputs
set_input_delay {*}$core -min -40 $test_inputs
set_output_delay {*}$core -max 355.5 $test_outputs
set_output_delay {*}$core -min -40 $test_outputs
