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

# WHOLE DESIGN
result setup_ps [ps [sta::worst_slack_cmd max]]
result hold_ps [ps [sta::worst_slack_cmd min]]
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
foreach check {setup hold} {
  report_clock_skew -$check -digits 1
}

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

foreach hop $hops {
  lassign $hop name patterns
  set pins [get_pins $patterns]
  if {[llength $pins] == 0} {
    error "hop $name: no pin matches $patterns"
  }
  foreach {delay label} {max setup min hold} {
    set worst ""
    set skew 0.0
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
      set skew [expr {max($skew, abs([$end source_clk_latency] - [$end target_clk_delay]))}]
    }
    if {$paths == 0} {
      result hop_${name}_$label none
    } else {
      result hop_${name}_$label "[ps $worst] [ps $skew] $paths"
    }
  }
}
