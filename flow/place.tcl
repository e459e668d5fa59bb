# Run twice around the scan stitch, with PLACE_STEP=global and then repair.

source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/platform_rc.tcl
set block [ord::get_db_block]

# TILE-TO-TILE NETS
# Nets between two tiles carry no top-level cell, because an always-on
# buffer there would be driven by an unpowered output.
set tile_nets 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[$net isSpecial] || [llength $iterms] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set between_tiles 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_tiles 0
      break
    }
  }
  if {$between_tiles} {
    $net setDoNotTouch 1
    incr tile_nets
  }
}
if {$tile_nets > 0} {
  puts "$tile_nets tile-to-tile nets kept free of cells"
}

# FENCE MEMBERS
# Port and repair buffers that land in an exclusive fence join its group, so
# that the detailed placer keeps them there instead of pushing them out of
# the strip. A port buffer may sit beyond the core, at its pin, so each one
# is first brought inside the core.
proc adopt_into_fences {block} {
  set core [$block getCoreArea]
  set fences {}
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region ne "NULL" && [$region getRegionType] eq "EXCLUSIVE"} {
      foreach box [$region getBoundaries] {
        lappend fences $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set adopted 0
  foreach inst [$block getInsts] {
    if {[$inst getSourceType] ne "TIMING" || [$inst getGroup] ne "NULL" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    foreach {group area} $fences {
      lassign $area x1 y1 x2 y2
      if {$x1 <= $x && $x <= $x2 && $y1 <= $y && $y <= $y2} {
        $group addInst $inst
        incr adopted
        break
      }
    }
  }
  if {$adopted > 0} {
    puts "$adopted cells joined the fence they were placed in"
  }
}

if {$::env(PLACE_STEP) eq "global"} {

  # GLOBAL PLACEMENT
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  estimate_parasitics -placement
  report_worst_slack -max

} else {

  # PORT BUFFERS
  # Buffered after the stitch, so that the chain reaches the port's own net.
  buffer_ports -buffer_cell BUFx4_ASAP7_75t_L

  # DESIGN REPAIR
  estimate_parasitics -placement
  repair_design
  adopt_into_fences $block
  detailed_placement

  # SETUP REPAIR AT SS
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 -verbose
  adopt_into_fences $block
  detailed_placement
  optimize_mirroring
  check_placement -verbose

  estimate_parasitics -placement
  report_worst_slack -max
  report_tns -max

  # SUPPLIES OF THE NEW CELLS
  # Port, repair and scan buffers join the supplies by the floorplan's rules.
  global_connect
}

write_db $::env(OUTPUT_DB)
