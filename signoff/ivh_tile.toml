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
