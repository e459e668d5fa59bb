# TILE CLOCK BALANCE
# The tree balances the tile clock pins on the insertion delay of the tile's
# Liberty, yet the tile flip-flops land up to 135 ps from the home ring
# registers, and neighbouring tiles up to 54 ps apart, over the 40 ps that a
# ring hop allows. Clock buffers are therefore added, one stage at a time, in
# front of each tile pin whose flip-flops arrive early and in front of the
# home ring registers, while a stage brings the group nearer the latest one.
# The first stage at a pin adds about 40 ps and later ones about 20 ps.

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

proc pin_location {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

set insertion [tile_insertion [lindex $::env(MACRO_LIBS_SS) 0]]
set max_stages 16
set balance_cell BUFx2_ASAP7_75t_L
estimate_parasitics -placement

# HOME RING REGISTERS
# Launch of the hops into stop 0 and of the ready into stop 7, capture of
# the hops back from stops 7 and 0
set home_cells {}
foreach {pins side} {
  {u_tile_0/ring_in_valid u_tile_0/ring_in_token u_tile_0/ring_in_seq[*] u_tile_0/ring_in_payload[*]
   u_tile_7/ring_out_ready} start
  {u_tile_7/ring_out_valid u_tile_7/ring_out_token u_tile_0/ring_in_ready} end
} {
  foreach end [find_timing_paths -through [get_pins $pins] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1] {
    # The path's pins run from the endpoint back to the clock source.
    set path_pins [[$end path] pins]
    set pin [lindex $path_pins 0]
    if {$side eq "start"} {
      foreach pin $path_pins {
        if {[get_property $pin is_register_clock]} {
          break
        }
      }
    }
    dict set home_cells [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set home_clock_pins {}
foreach name [dict keys $home_cells] {
  lappend home_clock_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
}
if {[llength $home_clock_pins] == 0} {
  error "no home ring registers found"
}

proc home_arrival {} {
  return [mean [lmap pin $::home_clock_pins {get_property $pin arrival_max_rise}]]
}

# TILE CLOCK PINS
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend tile_pins [get_pins [$inst getName]/clk]
  }
}

proc tile_arrival {pin} {
  return [expr {[get_property $pin arrival_max_rise] + $::insertion}]
}

set target [home_arrival]
foreach pin $tile_pins {
  set target [expr {max($target, [tile_arrival $pin])}]
}
puts [format "BALANCE home ring registers %d at %.1f ps, tile insertion %.1f ps, target %.1f ps" \
  [llength $home_clock_pins] [home_arrival] $insertion $target]
# A few stages close the usual gap. A larger one means a broken tree, which
# stages would only hide.
if {$target - [home_arrival] > 150.0} {
  error "home ring registers [format %.1f [home_arrival]] ps against a target of [format %.1f $target] ps: the tree is broken"
}

# DELAY STAGES
foreach pin $tile_pins {
  set name [get_full_name $pin]
  set before [tile_arrival $pin]
  set added 0
  set step 40.0
  while {[tile_arrival $pin] < $target - $step / 2 && $added < $max_stages} {
    set last [tile_arrival $pin]
    set stage [string map {/ _} $name]_clock_balance_$added
    insert_buffer -buffer_cell $balance_cell -load_pins $pin -location [pin_location $pin] \
      -buffer_name $stage -net_name ${stage}_net
    incr added
    estimate_parasitics -placement
    set step [expr {[tile_arrival $pin] - $last}]
  }
  puts [format "BALANCE %s flip-flops %.1f ps, %d stages, now %.1f ps" $name $before $added [tile_arrival $pin]]
}

# The home registers are grouped by the clock net that drives them, and
# each group gets one stage per round.
set before [home_arrival]
set rounds 0
set group 0
set step 40.0
while {[home_arrival] < $target - $step / 2 && $rounds < $max_stages} {
  set last [home_arrival]
  set groups {}
  foreach pin $home_clock_pins {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set group 0
  dict for {net pins} $groups {
    set stage home_clock_balance_${rounds}_$group
    insert_buffer -buffer_cell $balance_cell -load_pins $pins -location [pin_location [lindex $pins 0]] \
      -buffer_name $stage -net_name ${stage}_net
    incr group
  }
  incr rounds
  estimate_parasitics -placement
  set step [expr {[home_arrival] - $last}]
}
puts [format "BALANCE home ring registers %.1f ps, %d rounds of %d stages, now %.1f ps" \
  $before $rounds $group [home_arrival]]
