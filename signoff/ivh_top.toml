include = "signoff/ivh_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/ivh_top/1_synth.v"
odb = "build/ivh_top/6_final.odb"
gds = "build/ivh_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ivh_top_func.sdc"]

[[mode]]
name = "ring_off"
sdc = ["constraints/ivh_top_ring_off.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ivh_top_shift.sdc"]

[[macro]]
name = "ivh_tile"
lef = "build/ivh_tile/views/ivh_tile.lef"
gds = "build/ivh_tile/6_final.gds"
lib = { slow = "build/ivh_tile/views/ivh_tile_ss.lib", typical = "build/ivh_tile/views/ivh_tile_tt.lib", fast = "build/ivh_tile/views/ivh_tile_ff.lib" }

# Scan ports keep the shift budget in the functional modes.
[[timing.port]]
name = "scan_*"
modes = ["func", "ring_off"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, so the RTL passes the top chains straight through"
