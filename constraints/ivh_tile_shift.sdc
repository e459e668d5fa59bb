# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift: the scan flip-flops take their scan input.
set_case_analysis 1 [get_ports {test_mode scan_enable}]

# OUTSIDE DRIVER
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/ivh_tile_outside.sdc

# PORT BUDGETS
# 40% of the shift period on every port, with the hold margins of the
# functional constraints. On the ring the sending tile holds its outputs for
# the neighbour skew, so ring inputs have -min 0 and ring outputs -min -40.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival clk]
set_input_delay {*}$shift -max 4000 [all_inputs -no_clocks]
set_input_delay {*}$shift -min -40 [concat $agent_inputs $control_inputs $test_inputs]
set_input_delay {*}$shift -min 0 [concat $ring_inputs $stop_inputs]
set_output_delay {*}$shift -max 4000 [all_outputs]
set_output_delay {*}$shift -min -40 [concat $agent_outputs $status_outputs $test_outputs $ring_outputs]
