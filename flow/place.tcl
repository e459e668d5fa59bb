# Run twice around the scan stitch, with PLACE_STEP=global and then repair.

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fences.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/test_free.tcl
source $::env(FLOW_DIR)/platform_rc.tcl
set block [ord::get_db_block]

# TILE OUTPUTS
# Every net driven by a tile output reaches only tile inputs and clamps, and
# carries no cell of the top, because an always-on buffer there would be
# driven by an unpowered output. The clamps and clock gates themselves are
# not marked, since the resizer cannot buffer a net (the clamp enable, the
# scan enable) into a dont_touch pin and stops (RSZ-3006).
set tile_nets 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$iterm isOutputSignal] && ![$net isSpecial]} {
        $net setDoNotTouch 1
        incr tile_nets
      }
    }
  }
}
if {$tile_nets > 0} {
  puts "$tile_nets tile output nets kept free of cells"
}

# Pin swaps and gate clones would reconnect a clamp's input, which the
# resizer refuses on a dont_touch net (ODB-0373), so the top repairs
# without them.
set repair_moves [expr {$tile_nets > 0 ? {-skip_pin_swap -skip_gate_cloning} : {}}]

# Repair buffers on long top nets, such as scan links between a strip and
# the spine, can land over a tile, up to 35 um from the nearest row, so the
# top legalizes them further than the default 27 um.
set legalize_options [expr {$tile_nets > 0 ? {-max_displacement {80 40}} : {}}]

# CLAMPS BESIDE THEIR TILE PINS
# Each clamp that a tile output reaches is moved to the row point nearest
# the pin, inside its fence if it has one, and legalized there. Later
# legalization moves it by a few sites at most. Held FIRM, the clamps were
# overlapped by repair buffers in the agent-link fences (DPL-0033).
proc tile_clamps {block} {
  set clamps {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net isSpecial]} {
        continue
      }
      foreach load [$net getITerms] {
        set clamp [$load getInst]
        if {[$load isInputSignal] && ![[$clamp getMaster] isBlock]} {
          lappend clamps [list $clamp $load $iterm]
        }
      }
    }
  }
  return $clamps
}

proc nearest_row_point {block x y area} {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x1 [expr {max([$box xMin], [lindex $area 0])}]
    set y1 [expr {max([$box yMin], [lindex $area 1])}]
    set x2 [expr {min([$box xMax], [lindex $area 2])}]
    set y2 [expr {min([$box yMax], [lindex $area 3])}]
    if {$x1 >= $x2 || $y1 >= $y2} {
      continue
    }
    set px [expr {min(max($x, $x1), $x2)}]
    set distance [expr {abs($px - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set site [[$row getSite] getWidth]
      set origin [$box xMin]
      set px [expr {$origin + $site * round(double($px - $origin) / $site)}]
      set best [list $distance $px [$box yMin] [$row getOrient]]
    }
  }
  return $best
}

proc place_clamps {block} {
  set die [$block getDieArea]
  set moved 0
  foreach entry [tile_clamps $block] {
    lassign $entry clamp load pin
    set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
    set group [$clamp getGroup]
    if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
      set fence [lindex [[$group getRegion] getBoundaries] 0]
      set area [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]
    }
    set box [$pin getBBox]
    set point [nearest_row_point $block [expr {([$box xMin] + [$box xMax]) / 2}] \
      [expr {([$box yMin] + [$box yMax]) / 2}] $area]
    if {$point eq ""} {
      utl::error FLW 2 "no row near [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    lassign $point distance x y orient
    set width [[$clamp getMaster] getWidth]
    $clamp setOrient $orient
    $clamp setLocation [expr {$x - $width / 2}] $y
    $clamp setPlacementStatus PLACED
    incr moved
  }
  return $moved
}

proc report_clamps {block} {
  set dbu [$block getDbUnitsPerMicron]
  set worst 0
  foreach entry [tile_clamps $block] {
    lassign $entry clamp load pin
    set a [$pin getBBox]
    set b [$load getBBox]
    set distance [expr {(abs([$a xCenter] - [$b xCenter]) + abs([$a yCenter] - [$b yCenter])) / double($dbu)}]
    set worst [expr {max($worst, $distance)}]
  }
  puts [format "clamps placed, worst distance to the tile pin %.1f um" $worst]
}

if {$::env(PLACE_STEP) eq "global"} {

  # GLOBAL PLACEMENT
  # At the top, the timing-driven mode's repair buffers join no fence, so
  # with the home node fenced they were packed against the fence's edge and
  # the placer diverged (GPL-0305). The top is placed for wire length and
  # repaired afterwards.
  set placement_options [expr {$tile_nets > 0 ? {} : {-timing_driven}}]
  global_placement {*}$placement_options -density $::env(PLACE_DENSITY)
  estimate_parasitics -placement
  report_worst_slack -max

} else {

  # PORT BUFFERS
  # Buffered after the stitch, so that the chain reaches the port's own net.
  buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

  # CLAMPS
  if {[place_clamps $block] > 0} {
    adopt_into_fences $block
    detailed_placement {*}$legalize_options
    report_clamps $block
  }

  # DESIGN REPAIR
  estimate_parasitics -placement
  repair_design
  adopt_into_fences $block
  detailed_placement {*}$legalize_options

  # SETUP REPAIR AT SS
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose {*}$repair_moves
  adopt_into_fences $block
  detailed_placement {*}$legalize_options
  optimize_mirroring
  check_placement -verbose
  report_clamps $block

  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max

  # SUPPLIES OF THE NEW CELLS
  # Port, repair and scan buffers join the supplies by the floorplan's rules.
  global_connect
}

write_db $::env(OUTPUT_DB)
