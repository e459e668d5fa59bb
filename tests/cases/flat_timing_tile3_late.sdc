# Tile 3's registers see the clock 60 ps late, beyond the 40 ps allowed on
# a ring hop. scripts/flat_timing.py must fail with this file read after the
# mode's constraints, while the clocks are ideal.
set_clock_latency 60 [get_pins u_tile_3/*/CLK]
