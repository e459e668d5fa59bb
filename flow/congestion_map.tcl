# Global-route congestion of a routed database, from its route guides: for
# each bin, the wires that cross its east or north edge on each layer
# against the layer's tracks across that edge, in percent. A guide that
# spans several bins along its layer's direction crosses the edges between
# them, as global routing counts its edge usage. OpenROAD's own heat map
# needs the GUI, so the map is counted here.
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round($::env(BIN_UM) * $dbu)}]
lassign [list [[$block getCoreArea] xMin] [[$block getCoreArea] yMin] \
  [[$block getCoreArea] xMax] [[$block getCoreArea] yMax]] core_lx core_ly core_ux core_uy
set columns [expr {($core_ux - $core_lx + $bin - 1) / $bin}]
set rows [expr {($core_uy - $core_ly + $bin - 1) / $bin}]

# TRACKS
# The layers' adjustments are those of the route step, given as LAYER=VALUE
# pairs.
set adjustments [dict create {*}[string map {= " "} $::env(ADJUSTMENTS)]]
set tracks [dict create]
set horizontal [dict create]
foreach layer [$tech getLayers] {
  set name [$layer getName]
  if {![dict exists $adjustments $name]} {
    continue
  }
  set pitch [$layer getPitch]
  dict set tracks $name [expr {$bin / double($pitch) * (1.0 - [dict get $adjustments $name])}]
  dict set horizontal $name [expr {[$layer getDirection] eq "HORIZONTAL"}]
}

# DEMAND
set demand [dict create]
set guides 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    if {![dict exists $tracks $layer]} {
      continue
    }
    set box [$guide getBox]
    set x0 [expr {max(0, ([$box xMin] - $core_lx) / $bin)}]
    set x1 [expr {min($columns - 1, ([$box xMax] - 1 - $core_lx) / $bin)}]
    set y0 [expr {max(0, ([$box yMin] - $core_ly) / $bin)}]
    set y1 [expr {min($rows - 1, ([$box yMax] - 1 - $core_ly) / $bin)}]
    if {[dict get $horizontal $layer]} {
      set x1 [expr {$x1 - 1}]
    } else {
      set y1 [expr {$y1 - 1}]
    }
    for {set column $x0} {$column <= $x1} {incr column} {
      for {set row $y0} {$row <= $y1} {incr row} {
        dict incr demand "$column,$row,$layer"
      }
    }
    incr guides
  }
}
if {$guides == 0} {
  error "no route guides in $::env(INPUT_DB)"
}

# MAP
set handle [open $::env(OUTPUT_CSV) w]
puts $handle "x0,y0,x1,y1,usage_pct,layer"
set worst 0.0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set usage 0.0
    set busiest ""
    dict for {layer capacity} $tracks {
      set key "$column,$row,$layer"
      if {[dict exists $demand $key] && $capacity > 0} {
        set value [expr {100.0 * [dict get $demand $key] / $capacity}]
        if {$value > $usage} {
          set usage $value
          set busiest $layer
        }
      }
    }
    set worst [expr {max($worst, $usage)}]
    puts $handle [format "%.3f,%.3f,%.3f,%.3f,%.1f,%s" \
      [expr {($core_lx + $column * $bin) / double($dbu)}] [expr {($core_ly + $row * $bin) / double($dbu)}] \
      [expr {min($core_ux, $core_lx + ($column + 1) * $bin) / double($dbu)}] \
      [expr {min($core_uy, $core_ly + ($row + 1) * $bin) / double($dbu)}] $usage $busiest]
  }
}
close $handle
puts [format "congestion map: %d guides, %d x %d bins of %.2f um, worst %.1f%%" $guides $columns $rows $::env(BIN_UM) $worst]
