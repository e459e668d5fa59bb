# CLOCKS
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name cfg_clk -period 5000 [get_ports cfg_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Scan is off in functional use.
set_case_analysis 0 [get_ports {test_mode scan_enable}]

# RING OFF
# The clamps are the kit AND2 cells of the ivh_iso_and wrappers. With the ring
# off their enable pin B is low, so every tile output reaches the always-on
# logic as 0.
set clamp_enables [get_pins -of_objects [get_cells {*.u_and}] -filter "lib_pin_name == B"]
# Clamps closed while the ring is off.
set_case_analysis 0 $clamp_enables

# The tile clock gate is found from the tiles' clock pin, back through any
# clock buffers.
proc driving_clock_gate {pin} {
  while {1} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "no single clock gate drives [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $driver]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return $cell
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
  }
}
set tile_clock_gate [driving_clock_gate [get_pins u_tile_0/clk]]
# The tile clock is stopped while the ring is off, so the tiles see no edge.
set_case_analysis 0 [get_pins -of_objects $tile_clock_gate -filter "lib_pin_name == ENA"]

source constraints/ivh_top_outside.sdc
source constraints/ivh_top_budgets.sdc
source constraints/ivh_top_crossings.sdc
