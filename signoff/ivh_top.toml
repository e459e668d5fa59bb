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

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["ring_power_good"]
to = ["u_power_ctrl.u_sync_rail.stage1"]
reason = "the package's rail status is asynchronous; two stages, no reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.request", "u_cfg_regs.request_seen"]
reason = "register port handshake: the request level into clk, the acknowledge level back into cfg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.stage1"]
reason = "core reset, asserted and released through two stages on clk"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_reset_sync_cfg.stage1"]
reason = "register port reset, asserted and released through two stages on cfg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.hold_addr", "u_cfg_regs.hold_wdata", "u_cfg_regs.hold_write"]
reason = "held on cfg_clk while the request level is up, and read on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.read_data"]
to = ["cfg_rdata"]
reason = "held on clk from the access until the next one, and valid to the host only while cfg_ack, which follows the synchronized acknowledge"

# PORT BITS WITHOUT LOGIC
[[allow]]
what = "unread_input"
names = ["cfg_wdata[8]", "cfg_wdata[9]", "cfg_wdata[10]", "cfg_wdata[11]", "cfg_wdata[12]", "cfg_wdata[13]",
         "cfg_wdata[14]", "cfg_wdata[15]", "cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]",
         "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]",
         "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]",
         "ingress_data[79]", "ingress_data[80]", "ingress_data[81]", "ingress_data[82]", "ingress_data[83]",
         "ingress_data[84]", "ingress_data[85]", "ingress_data[86]", "ingress_data[87]", "ingress_data[88]",
         "ingress_data[89]", "ingress_data[90]", "ingress_data[91]", "ingress_data[92]", "ingress_data[93]",
         "ingress_data[94]", "ingress_data[95]", "ingress_data[96]", "ingress_data[97]", "ingress_data[98]",
         "ingress_data[99]", "ingress_data[100]", "ingress_data[101]", "ingress_data[102]", "ingress_data[103]",
         "ingress_data[104]", "ingress_data[105]", "ingress_data[106]", "ingress_data[107]", "ingress_data[108]",
         "ingress_data[109]", "ingress_data[110]", "ingress_data[111]", "ingress_data[112]", "ingress_data[113]",
         "ingress_data[114]", "ingress_data[115]", "ingress_data[116]", "ingress_data[117]", "ingress_data[118]",
         "ingress_data[119]", "ingress_data[120]", "ingress_data[121]", "ingress_data[122]", "ingress_data[123]",
         "ingress_data[124]", "ingress_data[125]"]
reason = "no writable register is wider than 8 bits; message bits 125 to 79 are ignored for both opcodes"

[[allow]]
what = "constant_output"
names = ["cfg_rdata[16]", "cfg_rdata[19]", "cfg_rdata[21]", "cfg_rdata[23]", "cfg_rdata[25]", "cfg_rdata[26]",
         "cfg_rdata[28]", "cfg_rdata[29]", "cfg_rdata[31]"]
reason = "read data bits that every register returns as 0"
