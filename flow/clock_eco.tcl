# TILE CLOCK BALANCE ON EXTRACTED PARASITICS
# Sourced by eco.tcl at the top. The balance step after the tree works on
# placement estimates, which read the unbuffered tile clock pins about 60 ps
# late: on the routed top1 and top2 builds the tiles without balance stages
# had their flip-flops 30 to 45 ps before the home ring registers, and the
# tiles with two stages 10 to 15 ps after them, which put five ring hops
# over the 40 ps skew of the specification. Here each tile pin gets stages
# added or taken away, one stage (about 23 ps at SS and 15 ps at FF) at a
# time. The stages are SLVT, like the trunk and the tile's tree.
#
# The count is the one that leaves the smaller of the two corners' offsets
# between the tile's flip-flops and the home ring registers the least,
# because the tile's tree loses less delay from SS to FF (126 to 89 ps, the
# Liberty views' mid-points) than the top's stages do. In run rel11 the
# count was judged at SS alone: one stage on every tile pin took the SS
# offset from about 25 ps to 2 ps but the FF offset from about 15 ps to
# 28 ps, and flat timing found 49.2 ps of skew at FF on the hop from stop 7
# (limit 40 ps).

set eco_stage_ps 23.0
set eco_stage_ff_ps 15.0
set eco_balance_cell BUFx4f_ASAP7_75t_SL

proc eco_mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc eco_insertion {lib_file} {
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

# HOME RING REGISTERS
# Launch of the hops into stop 0 and of the ready into stop 7, capture of
# the hops back from stops 7 and 0, as in the balance step.
set eco_home {}
foreach {pins side} {
  {u_tile_0/ring_in_valid u_tile_0/ring_in_token u_tile_0/ring_in_seq[*] u_tile_0/ring_in_payload[*]
   u_tile_7/ring_out_ready} start
  {u_tile_7/ring_out_valid u_tile_7/ring_out_token u_tile_0/ring_in_ready} end
} {
  foreach end [find_timing_paths -through [get_pins $pins] -path_delay max \
                 -group_path_count 1000 -endpoint_path_count 1] {
    set path_pins [[$end path] pins]
    set pin [lindex $path_pins 0]
    if {$side eq "start"} {
      foreach pin $path_pins {
        if {[get_property $pin is_register_clock]} {
          break
        }
      }
    }
    dict set eco_home [get_full_name [get_cells -of_objects $pin]] 1
  }
}
set eco_home_pins {}
foreach name [dict keys $eco_home] {
  lappend eco_home_pins {*}[get_pins -of_objects [get_cells $name] -filter "is_register_clock"]
}
if {[llength $eco_home_pins] == 0} {
  error "no home ring registers found"
}
# With SS and FF loaded, the late arrival is the one at SS and the early
# arrival the one at FF.
set eco_target [eco_mean [lmap pin $eco_home_pins {get_property $pin arrival_max_rise}]]
set eco_target_ff [eco_mean [lmap pin $eco_home_pins {get_property $pin arrival_min_rise}]]
set eco_insertion [eco_insertion [lindex $::env(MACRO_LIBS_SS) 0]]
set eco_insertion_ff [eco_insertion [lindex $::env(MACRO_LIBS_FF) 0]]
puts [format "CLOCK ECO home ring registers %d at %.1f ps (FF %.1f ps), tile insertion %.1f ps (FF %.1f ps)" \
  [llength $eco_home_pins] $eco_target $eco_target_ff $eco_insertion $eco_insertion_ff]

# The change in stages, from -3 to +3, that leaves the larger of the two
# corners' offsets the least.
proc eco_stage_change {early_ss early_ff} {
  set best 0
  set best_offset 1e9
  foreach change {0 -1 1 -2 2 -3 3} {
    set offset [expr {max(abs($early_ss - $change * $::eco_stage_ps), abs($early_ff - $change * $::eco_stage_ff_ps))}]
    if {$offset < $best_offset - 0.05} {
      set best $change
      set best_offset $offset
    }
  }
  return $best
}

# STAGES
set eco_rerouted {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set pin [get_pins $name/clk]
  set arrival [expr {[get_property $pin arrival_max_rise] + $eco_insertion}]
  set arrival_ff [expr {[get_property $pin arrival_min_rise] + $eco_insertion_ff}]
  set stages [eco_stage_change [expr {$eco_target - $arrival}] [expr {$eco_target_ff - $arrival_ff}]]
  set iterm [$inst findITerm clk]
  set change 0
  while {$stages < 0} {
    # The stage that drives the pin goes, if the balance step put one there.
    set net [$iterm getNet]
    set buffer ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set buffer [$term getInst]
      }
    }
    if {$buffer eq "" || ![string match "*_clk_clock_*" [$buffer getName]]} {
      break
    }
    set input [[$buffer findITerm A] getNet]
    $iterm disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $iterm connect $input
    dict set eco_rerouted [$input getName] $input
    incr stages
    incr change -1
  }
  while {$stages > 0} {
    set location [$iterm getAvgXY]
    set stage ${name}_clk_clock_eco_$change
    insert_buffer -buffer_cell $eco_balance_cell -load_pins [get_pins $name/clk] \
      -location [list [ord::dbu_to_microns [lindex $location 1]] [ord::dbu_to_microns [lindex $location 2]]] \
      -buffer_name $stage -net_name ${stage}_net
    incr stages -1
    incr change
  }
  puts [format "CLOCK ECO %s flip-flops %.1f ps (FF %.1f ps), %+d stages" $name $arrival $arrival_ff $change]
}

# The nets whose loads changed lose their wires, so that they are routed
# again with the repair's changes.
foreach net [dict values $eco_rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
