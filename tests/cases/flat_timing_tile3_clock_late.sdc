# Tile 3's clock reaches its flip-flops 150 ps late, over both of the
# specification's skew limits (100 ps across the hierarchy, 40 ps at a ring
# hop). scripts/flat_timing.py must fail on skew with this file read after
# the mode's constraints, with the clock tree propagated.
set tile_clock_driver [get_pins -of_objects [get_nets -of_objects [get_pins u_tile_3/clk]] -filter "direction == output"]
set tile_clock_loads [get_pins -of_objects [get_nets u_tile_3/clk] -filter "direction == input"]
set_assigned_delay -net -from $tile_clock_driver -to $tile_clock_loads 150
