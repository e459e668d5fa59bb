# TAP BALANCE
# The tiles' flip-flops are clocked at the tile pin plus the tile's own
# insertion, which the trunk cannot see. Every tap of the top's registers
# therefore gets delay buffers in front of it, one at a time, while a buffer
# brings the tap's registers nearer the tiles' flip-flops.

# Mid-point of the tile's insertion delay at SS, rising edge
proc tile_insertion {lib_file} {
  set text [read [set channel [open $lib_file]]]
  close $channel
  foreach type {min max} {
    set pattern "timing_type : ${type}_clock_tree_path;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[0-9.\]+)\"\\)"
    if {![regexp $pattern $text -> value($type)]} {
      error "no ${type}_clock_tree_path in $lib_file"
    }
  }
  return [expr {($value(min) + $value(max)) / 2.0}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Register clock pins under a tap, through its leaf buffers or directly
proc tap_registers {tap} {
  set pins {}
  foreach sink [net_sinks [[$tap findITerm Y] getNet]] {
    set output [[$sink getInst] findITerm Y]
    if {$output eq "NULL"} {
      lappend pins [sta_pin $sink]
      continue
    }
    foreach iterm [net_sinks [$output getNet]] {
      lappend pins [sta_pin $iterm]
    }
  }
  return $pins
}

proc late_arrival {pins} {
  return [mean [lmap pin $pins {get_property $pin arrival_max_rise}]]
}

# The estimate counts the nets behind the tile clock gate as signal nets.
# Every net is estimated on M6 while balancing, as the clock nets are
# routed, and the platform's estimate is restored afterwards.
set insertion [tile_insertion [lindex $::env(MACRO_LIBS_SS) 0]]
set shared_cell BUFx4f_ASAP7_75t_SL
set max_stages 12
set_wire_rc -signal -layer M6
estimate_parasitics -placement

# DELAY CELLS
# The delay stages are the kit's hold buffers, SLVT like the trunk and the
# tile's tree, so that they keep their share of the delay at FF: their SS to
# FF delay ratio is 1.63 to 1.78, against 1.61 for BUFx4f. Per ps of delay
# HB4xp67 takes about a thirteenth of the internal energy of a BUFx4f stage
# (Liberty tables at TT, 30 ps input slew, 1.5 fF load): in a dev build at
# commit 4a36970, 31 BUFx4f stages took 0.123 mW of the top's 1.481 mW of
# clock power. Each entry gives a cell and its delay at SS in ps, from those
# tables, and a stage takes the largest cell that does not pass the target
# by more than 8 ps. The kit's flow keeps these cells from synthesis and
# repair, so they are released here only while the stages are placed.
set delay_cells {
  HB4xp67_ASAP7_75t_SL 63
  HB3xp67_ASAP7_75t_SL 51
  HB2xp67_ASAP7_75t_SL 40
  HB1xp67_ASAP7_75t_SL 29
  BUFx2_ASAP7_75t_SL 22
}
set held [get_lib_cells [dict keys $delay_cells]]
unset_dont_use $held

proc delay_cell {short} {
  foreach {cell delay} $::delay_cells {
    if {$delay <= $short + 8.0} {
      return $cell
    }
  }
  return ""
}

set tile_arrivals {}
foreach iterm $tile_pins {
  lappend tile_arrivals [expr {[get_property [sta_pin $iterm] arrival_max_rise] + $insertion}]
}
set target [mean $tile_arrivals]
puts [format "BALANCE tile pins %.1f to %.1f ps, tile insertion %.1f ps, target %.1f ps" \
  [expr {[tcl::mathfunc::min {*}$tile_arrivals] - $insertion}] \
  [expr {[tcl::mathfunc::max {*}$tile_arrivals] - $insertion}] $insertion $target]

proc insert_stage {cell name load_pins location} {
  insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -location [lmap value $location {ord::dbu_to_microns $value}] \
    -buffer_name $name -net_name clknet_$name
  estimate_parasitics -placement
}

# The instance that drives a pin's net. insert_buffer appends a number to
# the name that it is given.
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "no driver on [[$iterm getNet] getName]"
}

# Puts delay stages in front of some load pins until the latest of the
# registers in groups, a list of pin lists, is within 10 ps of the target.
# Each new stage drives the load pins, behind the stages before it.
proc delay_chain {load_pins groups name location} {
  set added 0
  while {$added < $::max_stages} {
    set latest [tcl::mathfunc::max {*}[lmap pins $groups {late_arrival $pins}]]
    set cell [delay_cell [expr {$::target - $latest}]]
    if {$::target - $latest < 10.0 || $cell eq ""} {
      break
    }
    insert_stage $cell ${name}_delay_$added $load_pins $location
    incr added
  }
  return $added
}

# SHARED STAGES
# Taps on one trunk net first get stages in common, while the latest of them
# is early, and then stages of their own. A BUFx4f drives the taps, sized
# for several of them, and the delay cells stand in front of it.
set groups {}
foreach tap $taps {
  dict lappend groups [[[$tap findITerm A] getNet] getName] $tap
}
dict for {net members} $groups {
  foreach tap $members {
    set under_tap($tap) [tap_registers $tap]
  }
  set inputs [lmap tap $members {sta_pin [$tap findITerm A]}]
  set location [centroid [lmap tap $members {$tap findITerm A}]]
  set registers [lmap tap $members {set under_tap($tap)}]
  set name [string map {clknet_ {}} $net]
  set added 0
  set latest [tcl::mathfunc::max {*}[lmap pins $registers {late_arrival $pins}]]
  if {$target - $latest >= 10.0} {
    insert_stage $shared_cell ${name}_drive $inputs $location
    set drive [driver_of [[lindex $members 0] findITerm A]]
    set added [expr {1 + [delay_chain [sta_pin [$drive findITerm A]] $registers $name $location]}]
  }
  puts [format "BALANCE %s %d taps, %d shared stages, latest %.1f ps" $net [llength $members] $added \
    [tcl::mathfunc::max {*}[lmap pins $registers {late_arrival $pins}]]]
}

# OWN STAGES
foreach tap $taps {
  set pins $under_tap($tap)
  set input [$tap findITerm A]
  set before [late_arrival $pins]
  if {$target - $before > 250.0} {
    error "tap [$tap getName] at [format %.1f $before] ps against [format %.1f $target] ps: the tree is broken"
  }
  set added [delay_chain [sta_pin $input] [list $pins] [$tap getName] [sink_point $input]]
  puts [format "BALANCE %s %d registers %.1f ps, %d stages, now %.1f ps" \
    [$tap getName] [llength $pins] $before $added [late_arrival $pins]]
}

set_dont_use $held
source $::env(FLOW_DIR)/platform_rc.tcl
set_wire_rc -clock -layer M6
