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
