# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan is off in functional use.
set_case_analysis 0 [get_ports {test_mode scan_enable}]

source constraints/ivh_top_outside.sdc
source constraints/ivh_top_budgets.sdc
source constraints/ivh_top_crossings.sdc
