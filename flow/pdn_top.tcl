set settings [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/settings.py top]
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set tile_master [[ord::get_db] findMaster [dict get $settings tile_master]]
set outline [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/top_geometry.py \
  [ord::dbu_to_microns [$tile_master getWidth]] [ord::dbu_to_microns [$tile_master getHeight]]]

# ROWS AND TAPS
# Rows stop a halo short of every tile, and the short pieces left in the
# channels are dropped, so that no top cell sits between two tiles.
set halo [dict get $settings macro_halo_um]
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width [expr {[dict get $settings channel_um] + 0.1}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tap [dict get $settings tap_master]
tapcell -distance [dict get $settings tap_distance_um] -tapcell_master $tap -endcap_master $tap

# SUPPLIES
# The tiles' VDD pins join VDD_RING, every other cell is on VDD. The pattern
# names the tiles exactly, because other instances share their prefix.
set tiles [join [concat [dict get $settings tiles.north] [dict get $settings tiles.south]] |]
add_global_connection -net VDD -inst_pattern "^(?!($tiles)\$).*" -pin_pattern {^VDD$} -power
add_global_connection -net VDD_RING -inst_pattern "^($tiles)\$" -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_RING

# ALWAYS-ON GRID
# Rails and M5 to M7 straps in the spine, strips and columns. M8 runs the
# full width in bands: VDD and VSS over the strips and the spine, VDD_RING
# and VSS over the tile rows, so that the tiles of a row share the row's
# bumps. pdngen's offsets are to the centre of a pair's first strap.
proc strap_pairs {grid layer nets args} {
  global settings
  set strap [string tolower $layer]
  add_pdn_stripe -grid $grid -layer $layer -nets $nets \
    -width [dict get $settings grid.$strap.width] -spacing [dict get $settings grid.$strap.spacing] {*}$args
}
lassign [dict get $outline core] core_lx core_ly core_ux core_uy
set core_height [expr {$core_uy - $core_ly}]
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
strap_pairs core M7 {VDD VSS} -pitch [dict get $settings grid.m7.pitch] -offset [dict get $settings grid.m7.offset]

# The top routes no signal above M7, so M8 is filled with as many groups as
# fit each band. Groups stand a spacing apart, and half a spacing in from the
# band's edges, so that neighbouring bands keep the wide-metal spacing. The
# tile rows' bands also carry VDD, which feeds the home region beside tiles 0
# and 7 from its own bumps.
foreach {band nets rule} {south_strip {VDD VSS} m8_strip south_band {VDD_RING VSS VDD VSS} m8 spine {VDD VSS} m8
                          north_band {VDD_RING VSS VDD VSS} m8 north_strip {VDD VSS} m8_strip} {
  lassign [dict get $outline $band] low high
  set width [dict get $settings grid.$rule.width]
  set spacing [dict get $settings grid.$rule.spacing]
  set pair [expr {[llength $nets] * ($width + $spacing) - $spacing}]
  set pairs [expr {max(1, int(($high - $low) / ($pair + $spacing)))}]
  set pitch [expr {($high - $low) / $pairs}]
  # pdngen places a pair's first strap at the offset, but checks the offset
  # as if it were the pair's edge, so the top band stays a pair below the top.
  set offset [expr {min($low - $core_ly + ($pitch - $pair + $width) / 2, $core_height - $pair)}]
  add_pdn_stripe -grid core -layer M8 -nets $nets -width $width -spacing $spacing \
    -pitch $pitch -number_of_straps $pairs -offset $offset
}

# The two tile rows are joined across the spine by one VDD_RING M9 strap in
# each column, so that VDD_RING is one grid on the die. pdngen drops such a
# strap from the core grid as floating, so it is drawn here and joined to the
# M8 bands by a grid of existing shapes. The M9 pairs keep clear of it.
set m9 [[ord::get_db_tech] findLayer M9]
set links [odb::dbSWire_create [$block findNet VDD_RING] ROUTED]
set half_link [expr {round([dict get $settings grid.ring_link_width_um] / 2 * $dbu)}]
set link_low [expr {round([lindex [dict get $outline south_band] 0] * $dbu)}]
set link_high [expr {round([lindex [dict get $outline north_band] 1] * $dbu)}]
foreach x [dict get $outline ring_links] {
  set centre [expr {round($x * $dbu)}]
  odb::dbSBox_create $links $m9 [expr {$centre - $half_link}] $link_low [expr {$centre + $half_link}] $link_high STRIPE
}

# The strips have no bump of their own. A VDD M9 strap down the middle of
# each channel joins a strip's M8 pair to the spine's, so that a strip is fed
# between every two tiles and not only from the columns. It crosses the tile
# row's bands without a via, since they carry other nets.
set feeds [odb::dbSWire_create [$block findNet VDD] ROUTED]
set half_feed [expr {round([dict get $settings grid.channel_feed_width_um] / 2 * $dbu)}]
foreach feed [dict get $outline channel_feeds] {
  lassign $feed x low high
  set centre [expr {round($x * $dbu)}]
  odb::dbSBox_create $feeds $m9 [expr {$centre - $half_feed}] [expr {round($low * $dbu)}] \
    [expr {$centre + $half_feed}] [expr {round($high * $dbu)}] STRIPE
}
define_pdn_grid -name links -existing
add_pdn_connect -grid links -layers {M8 M9} -cut_pitch 0.114
strap_pairs core M9 {VDD VSS} -pitch [dict get $settings grid.m9.pitch] -offset [dict get $settings grid.m9.offset]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILE GRID
# VDD_RING and VSS on M7 and M9 over each tile, joined to the tile's M6 pins
# and to the row's M8 bands. The halo reaches across half a channel, so that
# no always-on strap is left between two tiles, and keeps the tile's straps
# clear of the spine's and strips' straps at their ends.
set side_halo [expr {[dict get $settings channel_um] / 2 + 0.3}]
set end_halo [dict get $settings grid.tile_grid_halo_um]
define_pdn_grid -name tiles -macro -cells [dict get $settings tile_master] -grid_over_boundary \
  -halo [list $side_halo $end_halo $side_halo $end_halo]
strap_pairs tiles M7 {VDD_RING VSS} -pitch [dict get $settings grid.m7.pitch] -offset [dict get $settings grid.m7.offset]
strap_pairs tiles M9 {VDD_RING VSS} -pitch [dict get $settings grid.m9.pitch] -offset [dict get $settings grid.m9.offset]
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid tiles -layers {M7 M8}
add_pdn_connect -grid tiles -layers {M8 M9} -cut_pitch 0.114
pdngen

# BUMPS
# Every bump is a pin on the M9 straps of its net under the bump's pad, so
# that the grid is fed where the package feeds it, not over every strap.
set half [expr {[dict get $settings bumps.footprint_um] / 2 * $dbu}]
set bump_report [open [file dirname $::env(OUTPUT_DB)]/reports/bumps.txt w]
foreach bump [dict get $outline bumps] {
  lassign $bump x y net_name
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set pad [list [expr {round($x * $dbu - $half)}] [expr {round($y * $dbu - $half)}] \
    [expr {round($x * $dbu + $half)}] [expr {round($y * $dbu + $half)}]]
  set straps 0
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M9"} {
        continue
      }
      set x1 [expr {max([$sbox xMin], [lindex $pad 0])}]
      set y1 [expr {max([$sbox yMin], [lindex $pad 1])}]
      set x2 [expr {min([$sbox xMax], [lindex $pad 2])}]
      set y2 [expr {min([$sbox yMax], [lindex $pad 3])}]
      if {$x1 < $x2 && $y1 < $y2} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$sbox getTechLayer] $x1 $y1 $x2 $y2
        $pin setPlacementStatus FIRM
        puts $bump_report [format "%s M9 %.3f %.3f" $net_name \
          [expr {($x1 + $x2) / 2.0 / $dbu}] [expr {($y1 + $y2) / 2.0 / $dbu}]]
        incr straps
      }
    }
  }
  if {$straps == 0} {
    utl::error FLW 1 "bump at $x $y finds no M9 strap of $net_name"
  }
}
close $bump_report

foreach net {VDD VDD_RING VSS} {
  check_power_grid -net $net -error_file [file dirname $::env(OUTPUT_DB)]/reports/grid_$net.rpt
}
write_db $::env(OUTPUT_DB)
