read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# TRUNK DRIVERS
# The balance step puts delay chains behind the trunk buffers and the taps,
# named after the buffer that they delay. They are drawn as trunk, since
# without them the taps would hang loose. The tile clock gate is in every
# top, with or without the trunk, so it is not counted as a sign of one.
set trunk_names {clkroot clktrunk clktrunk_east clktile_west clktile_east u_tile_clock_gate.u_icg}
set drivers {}
set named 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {$name in $trunk_names} {
    lappend drivers $inst trunk
    if {$name ne "u_tile_clock_gate.u_icg"} {
      incr named
    }
  } elseif {[regexp {^clktap_[0-9]+$} $name]} {
    lappend drivers $inst tap
  } elseif {[regexp {^(clkroot|clktrunk|clktrunk_east|clktile_west|clktile_east|clktap_[0-9]+)_(delay_|drive)[0-9]+$} $name]} {
    lappend drivers $inst trunk
  }
}
if {$named == 0} {
  error "no clock trunk buffer ([join [lrange $trunk_names 0 end-1] {, }]) in $::env(INPUT_DB)"
}

# SEGMENTS
set segments {}
set port [$block findBTerm clk]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
  set from [centre [$port getBBox]]
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend segments trunk $from [centre [$iterm getBBox]]
    }
  }
}
set nets 0
foreach {inst kind} $drivers {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    }
  }
  if {$output eq ""} {
    continue
  }
  set from [centre [$output getBBox]]
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend segments $kind $from [centre [$iterm getBBox]]
    }
  }
  incr nets
}
if {[llength $segments] == 0} {
  error "the clock trunk drivers in $::env(INPUT_DB) drive nothing"
}

# TABLE
set handle [open $::env(OUTPUT_CSV) w]
puts $handle "x1,y1,x2,y2,kind"
set counts [dict create trunk 0 tap 0]
foreach {kind from to} $segments {
  lassign $from x1 y1
  lassign $to x2 y2
  puts $handle [format "%.3f,%.3f,%.3f,%.3f,%s" [expr {$x1 / $dbu}] [expr {$y1 / $dbu}] \
    [expr {$x2 / $dbu}] [expr {$y2 / $dbu}] $kind]
  dict incr counts $kind
}
close $handle
puts [format "clock segments: %d nets, %d trunk and %d tap segments, written to %s" \
  $nets [dict get $counts trunk] [dict get $counts tap] $::env(OUTPUT_CSV)]
