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

# Scan inputs keep the shift budget in the functional modes. No receiver
# samples scan_out there, so it gets a short budget that keeps it timed.
[[timing.port]]
name = "scan_in*"
modes = ["func", "ring_off"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "ring_off"]
output_ns = [0.0, 0.1]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched after synthesis, so the RTL passes the top chains straight through"

# The grid is fed at the bumps, on the M9 straps under each bump's pad
# (the floorplan's bump report), not over every strap.
[power]
sources.VDD = [
  ["M9", 14.540, 60.600], ["M9", 110.540, 60.600], ["M9", 206.540, 60.600],
  ["M9", 302.540, 60.600],
]
sources.VDD_RING = [
  ["M9", 14.432, 14.100], ["M9", 9.252, 14.100], ["M9", 113.600, 14.100],
  ["M9", 212.768, 14.100], ["M9", 201.076, 14.100], ["M9", 299.936, 14.100],
  ["M9", 310.584, 14.100], ["M9", 38.432, 38.100], ["M9", 137.600, 38.100],
  ["M9", 225.076, 38.100], ["M9", 239.359, 38.100], ["M9", 38.432, 86.100],
  ["M9", 137.600, 86.100], ["M9", 239.359, 86.100], ["M9", 225.076, 86.100],
  ["M9", 14.432, 108.936], ["M9", 9.252, 110.100], ["M9", 113.600, 108.936],
  ["M9", 212.768, 108.936], ["M9", 201.076, 108.936], ["M9", 299.936, 108.936],
  ["M9", 310.584, 110.100],
]
sources.VSS = [
  ["M9", 66.032, 15.265], ["M9", 153.292, 15.265], ["M9", 167.576, 15.265],
  ["M9", 255.536, 15.265], ["M9", 93.200, 38.100], ["M9", 191.576, 38.100],
  ["M9", 180.368, 38.100], ["M9", 279.536, 38.100], ["M9", 66.140, 63.600],
  ["M9", 162.140, 63.600], ["M9", 258.140, 63.600], ["M9", 93.200, 86.100],
  ["M9", 191.576, 86.100], ["M9", 180.368, 86.100], ["M9", 279.536, 86.100],
  ["M9", 66.032, 110.100], ["M9", 167.576, 110.100], ["M9", 153.292, 110.100],
  ["M9", 255.536, 110.100],
]
