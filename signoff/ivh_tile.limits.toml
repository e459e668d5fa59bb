kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the tile core at 58% utilization, 3:2
[[goal]]
figure = "die_area_um2"
max = 3281
