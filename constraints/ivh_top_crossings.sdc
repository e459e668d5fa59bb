# ASYNCHRONOUS INPUTS
# Each gets an input delay of 0 on the clock that samples it, only so that
# the timer starts its path and applies the bound below.
set_input_delay 0 -clock clk [get_ports {rst_n ring_power_good}]
set_input_delay 0 -clock cfg_clk [get_ports cfg_rst_n]

# rst_n is sampled only by the first stage of the clk reset synchronizer. One
# clk period bounds its wire, so every assertion is seen within three cycles.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous, so it has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n is sampled only by the first stage of the cfg_clk reset
# synchronizer. One cfg_clk period bounds its wire.
set_max_delay 5000 -ignore_clock_latency -from [get_ports cfg_rst_n]
# cfg_rst_n is asynchronous, so it has no hold relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n]

# ring_power_good is sampled only by the first stage of its synchronizer.
# One clk period bounds its wire, so a fall reaches the power controller
# within four cycles, inside the eight that the rail stays in range.
set_max_delay 888.8 -ignore_clock_latency -from [get_ports ring_power_good]
# ring_power_good is asynchronous, so it has no hold relation to clk.
set_false_path -hold -from [get_ports ring_power_good]

# REGISTER PORT HANDSHAKE
# The request level crosses to clk through a two-stage synchronizer, and the
# held address, write flag and data are read only after it has passed both
# stages. One clk period keeps every bit settled well before then.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# cfg_clk and clk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
# The acknowledge level crosses to cfg_clk through a two-stage synchronizer,
# and the held read data is taken only after it has passed both stages. One
# clk period keeps every bit settled well before then.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# clk and cfg_clk are asynchronous, so these paths have no hold relation.
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
