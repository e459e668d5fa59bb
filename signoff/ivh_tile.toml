include = "signoff/ivh_tile.limits.toml"
design = "designs/ivh_tile.json"
patience = 3

[files]
synth = "build/ivh_tile/1_synth.v"
odb = "build/ivh_tile/6_final.odb"
gds = "build/ivh_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivh_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivh_tile_shift.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, so the RTL ties scan_out low"

# Port budgets of the hardened tile, derived from the ring hop and the top's
# agent budget (see the constraints document).
[[timing.port]]
name = "ring_in_valid"
modes = ["func"]
input_ns = [0.0, 0.6318]

[[timing.port]]
name = "ring_out_valid"
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 0.4318]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "agent_inv_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

[[timing.port]]
name = "agent_ack_*"
modes = ["func"]
input_ns = [0.0, 0.475]

[[timing.port]]
name = "agent_enable"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "tile_reset"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "stop_id*"
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = "ack_*"
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "test_mode"
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[allow]]
what = "unread_input"
names = ["agent_ack_data[16]", "agent_ack_data[17]", "agent_ack_data[18]", "agent_ack_data[19]",
         "agent_ack_data[20]", "agent_ack_data[21]", "agent_ack_data[22]", "agent_ack_data[23]", "test_mode"]
reason = "acknowledge bits 23 to 16 are reserved and ignored; the tile's clock gates take scan_enable, so test_mode has no load inside the tile"
