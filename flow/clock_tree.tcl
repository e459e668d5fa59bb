# CLOCK TREE BUILDING BLOCKS
# Drivers are placed at the centroid of what they drive and legalized later.

proc sink_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

proc net_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Splits sinks into groups of at most size by cutting the longer side of
# their bounding box, so that every group covers a compact area and the
# groups come out nearly equal. With a span, in um, a group whose box is
# wider plus higher than that is split too. Such a group is cut at the widest
# gap along its longer side when that gap is at least three times the mean
# one, so that a flip-flop far from the rest leaves alone and does not take
# half of the others with it; otherwise it is cut in the middle.
proc cluster_sinks {sinks size {span 0}} {
  set count [llength $sinks]
  set wide [expr {$span > 0 && $count >= 2 && [sink_span $sinks] > $span}]
  if {$count <= $size && !$wide} {
    return [list $sinks]
  }
  set points {}
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    lappend points [list $iterm $x $y]
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set points [lsort -integer -index $index $points]
  if {$count <= $size} {
    set split [expr {$count / 2}]
    set widest -1
    set widest_at 0
    for {set i 1} {$i < $count} {incr i} {
      set gap [expr {[lindex $points $i $index] - [lindex $points [expr {$i - 1}] $index]}]
      if {$gap > $widest} {
        set widest $gap
        set widest_at $i
      }
    }
    if {$widest * ($count - 1) >= 3 * max($width, $height)} {
      set split $widest_at
    }
  } else {
    set groups [expr {max(2, ($count + $size - 1) / $size)}]
    set split [expr {$count * (($groups + 1) / 2) / $groups}]
  }
  set first [lmap point [lrange $points 0 [expr {$split - 1}]] {lindex $point 0}]
  set second [lmap point [lrange $points $split end] {lindex $point 0}]
  return [concat [cluster_sinks $first $size $span] [cluster_sinks $second $size $span]]
}

# The width plus the height, in um, of the box round some sinks.
proc sink_span {sinks} {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [sink_point $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$width + $height}]]
}

# Puts a new driver between a net and some of its sinks. The driver's input
# joins the net and the sinks move to a new clock net named after it.
proc insert_driver {block net sinks master_name name location} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $output
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      $iterm connect $net
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      $iterm connect $output
    }
  }
  lassign $location x y
  set box [$master getWidth]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  $inst setSourceType TIMING
  return $inst
}

proc move_to {inst location} {
  lassign $location x y
  set master [$inst getMaster]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
}

proc swap_master {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  $inst swapMaster $master
}
