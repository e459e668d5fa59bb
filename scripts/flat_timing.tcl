# Flat timing of the whole hub in one mode at one corner: the top netlist
# with the tile netlist linked under each of the eight tile instances.
# Results are printed as RESULT lines for scripts/flat_timing.py.

set corner $::env(CORNER)
set mode $::env(MODE)

# LIBERTY
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  set prefix $platform/lib/NLDM/asap7sc7p5t
  read_liberty ${prefix}_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${prefix}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty ${prefix}_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${prefix}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${prefix}_SEQ_${vt}_${corner}_nldm_220123.lib
}

# DESIGN
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design ivh_top

set tiles {}
for {set stop 0} {$stop < 8} {incr stop} {
  lappend tiles u_tile_$stop
}

# PARASITICS
if {$::env(TILE_SPEF) ne ""} {
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}

# CONSTRAINTS
# The port budgets follow the mean clock arrival once the tree is built.
set ::clock_tree_built $::env(CLOCK_TREE_BUILT)
read_sdc constraints/ivh_top_${mode}.sdc
foreach extra [split $::env(EXTRA_SDC)] {
  if {$extra ne ""} {
    read_sdc $extra
  }
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc result {name value} {
  puts "RESULT $name $value"
}

# Arrival and constant queries crash OpenSTA before the first timing update.
sta::worst_slack_cmd max

# The mean that the port budgets count from, over the registers that the
# clock reached as the SDC was read. The top's sign-off takes the top's own
# registers alone, the tiles being macros there.
result budget_mean_ps [format %.1f [mean_clock_arrival clk]]

# HELD-OPEN CLOCK GATES
# OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1
# (stop 7's stop gate, whose ready is tied high, and every gate in shift),
# although the cell then passes every edge. Such a pin is set to unknown so
# that the clock reaches the registers behind the gate.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
set held_open {}
foreach gate $gates {
  foreach name {ENA SE} {
    set pin [get_pins -of_objects $gate -filter "lib_pin_name == $name"]
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_open $pin
    }
  }
}
if {[llength $held_open]} {
  set_logic_dc $held_open
}
foreach pin $held_open {
  puts "held open: [get_full_name $pin]"
}
result held_open_pins [llength $held_open]

# WHOLE DESIGN
result setup_ps [ps [sta::worst_slack_cmd max]]
result hold_ps [ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CLOCK ARRIVAL AT THE REGISTERS
# The mean of the early and the late arrival, which with derates of the same
# size both ways is the arrival without them; "" where no clock arrives.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {!(abs($early) < 1e6 && abs($late) < 1e6)} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Walks back from a pin without a clock to the arc where the clock stops.
# Returns the gate when that arc is an ICG held closed by both enables.
proc stopping_gate {pin} {
  while {1} {
    set from ""
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {wire combinational}} {
        set from [$edge from_pin]
        break
      }
    }
    $edges finish
    if {$from eq ""} {
      return ""
    }
    if {[arrival $from] ne ""} {
      set cell [get_cells -of_objects $from]
      if {![string match ICG* [get_property $cell ref_name]]} {
        return ""
      }
      foreach name {ENA SE} {
        if {[sta::pin_sim_logic_value [get_pins -of_objects $cell -filter "lib_pin_name == $name"]] ne "0"} {
          return ""
        }
      }
      return [get_full_name $cell]
    }
    set pin $from
  }
}

set other_domains {}
foreach pin [all_registers -clock cfg_clk -clock_pins] {
  dict set other_domains [get_full_name $pin] 1
}
set handle [open $::env(ARRIVALS) w]
set stops {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[dict exists $other_domains $name]} {
    continue
  }
  set time [arrival $pin]
  set ::core_arrival($name) $time
  if {$time ne ""} {
    puts $handle "register $name $time"
    continue
  }
  set net [get_full_name [get_nets -of_objects $pin]]
  if {![dict exists $stops $net]} {
    dict set stops $net [stopping_gate $pin]
  }
  set gate [dict get $stops $net]
  puts $handle "register $name [expr {$gate eq "" ? "lost" : "stopped $gate"}]"
}
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
  set time [arrival $pin]
  puts $handle "gate [get_full_name $pin] [expr {$time eq "" ? "none" : $time}]"
}
close $handle

# RING HOPS
set flit {ring_in_valid ring_in_token ring_in_seq[*] ring_in_payload[*]}
set hops [list [list home_to_stop0 [lmap pin $flit {string cat u_tile_0/ $pin}]]]
for {set stop 0} {$stop < 7} {incr stop} {
  set next [expr {$stop + 1}]
  lappend hops [list stop${stop}_to_stop$next [lmap pin $flit {string cat u_tile_$next/ $pin}]]
}
lappend hops [list stop7_to_home {u_tile_7/ring_out_valid u_tile_7/ring_out_token}]
for {set stop 0} {$stop < 7} {incr stop} {
  lappend hops [list ready_stop[expr {$stop + 1}]_to_stop$stop [list u_tile_$stop/ring_out_ready]]
}
lappend hops [list ready_stop0_to_home {u_tile_0/ring_in_ready}]

# Core registers on either side of one hop pin, by their clock arrival
proc hop_registers {pin} {
  set launch {}
  foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
    set name [get_full_name $start]
    if {[info exists ::core_arrival($name)] && $::core_arrival($name) ne ""} {
      lappend launch $::core_arrival($name)
    }
  }
  set capture {}
  foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
    if {[$end is_top_level_port]} {
      continue
    }
    foreach clock [get_pins -of_objects [get_cells -of_objects $end]] {
      set name [get_full_name $clock]
      if {[info exists ::core_arrival($name)] && $::core_arrival($name) ne ""} {
        lappend capture $::core_arrival($name)
      }
    }
  }
  return [list $launch $capture]
}

foreach hop $hops {
  lassign $hop name patterns
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    error "hop $name: no pin matches $patterns"
  }

  # Skew between every launching and every capturing register of the hop.
  # With ideal clocks the arrivals above come from the tree, so the hop
  # skew is taken from the latencies of the timed paths below instead.
  set hop_skew 0.0
  set pairs 0
  set launch_min 1e9
  set launch_max -1e9
  set capture_min 1e9
  set capture_max -1e9
  if {$::clock_tree_built} {
    foreach pin $pins {
      lassign [hop_registers $pin] launch capture
      if {[llength $launch] && [llength $capture]} {
        set launch_min [tcl::mathfunc::min $launch_min {*}$launch]
        set launch_max [tcl::mathfunc::max $launch_max {*}$launch]
        set capture_min [tcl::mathfunc::min $capture_min {*}$capture]
        set capture_max [tcl::mathfunc::max $capture_max {*}$capture]
        set hop_skew [expr {max($hop_skew, [tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$launch],
                                   [tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$capture])}]
        incr pairs [expr {[llength $launch] * [llength $capture]}]
      }
    }
  }
  result hop_${name}_pairs $pairs
  if {$pairs} {
    puts "hop $name: launch [format %.1f $launch_min] to [format %.1f $launch_max] ps,\
      capture [format %.1f $capture_min] to [format %.1f $capture_max] ps"
  }

  foreach {delay label} {max setup min hold} {
    set worst ""
    set skew $hop_skew
    set paths 0
    foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1000 \
                   -endpoint_path_count 1] {
      if {[$end is_unconstrained]} {
        continue
      }
      incr paths
      set slack [$end slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {!$::clock_tree_built} {
        set skew [expr {max($skew, abs([$end target_clk_delay] - [$end source_clk_latency]) * 1e12)}]
      }
    }
    if {$paths == 0} {
      result hop_${name}_$label none
    } else {
      result hop_${name}_$label "[ps $worst] [format %.1f $skew] $paths"
    }
  }
}
