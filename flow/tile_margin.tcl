# SETUP MARGIN AT THE TILES' INPUTS
# Sourced by flow/test_free.tcl after each read_sdc of a placement, tree,
# routing or ECO session; a level without tiles is left as it is. Reports
# and sign-off do not read it.
#
# The tile's timing view (write_timing_model) gives each input one setup arc
# against the tile's clock pin, without the on-chip variation between the
# tile's internal data path and its internal clock tree. Flat timing of the
# build of commit adc5909 (make checks) read paths into tile inputs worse
# than the top's sign-off (run top6) did on the same layout: scan_in[7] into
# tile 3 by 26.8 ps (+26.4 ps at the tile pin, -0.4 ps at the flip-flop) and
# tile_reset into tile 2 by 46.6 ps (+49.2 ps, +2.6 ps). The gap grows with
# the tile's internal path (hold buffers behind inputs whose budget allows
# 40 ps of skew) and its clock insertion (210 ps at SS). The top's repair
# therefore times paths into a tile with TILE_INPUT_MARGIN ps more setup
# uncertainty at the tile's clock pin than the SDC's 27 ps.
set tile_setup_uncertainty [expr {27.0 + ([info exists ::env(TILE_INPUT_MARGIN)] ? $::env(TILE_INPUT_MARGIN) : 45.0)}]
set tile_clock_pins {}
foreach tile_inst [[ord::get_db_block] getInsts] {
  if {[[$tile_inst getMaster] isBlock]} {
    lappend tile_clock_pins [get_pins [$tile_inst getName]/clk]
  }
}
if {[llength $tile_clock_pins]} {
  set_clock_uncertainty -setup $tile_setup_uncertainty $tile_clock_pins
  puts "tile inputs: setup uncertainty $tile_setup_uncertainty ps at [llength $tile_clock_pins] tile clock pins"
}
