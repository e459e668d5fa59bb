# Timing ECO on a routed level, with SS and FF loaded (CORNERS = "SS FF"):
# repair on the given parasitics (SPEF_SS, SPEF_FF, from signoff or our own
# extraction), routing of the changed nets, fill again, and a check on the
# extracted result, which can call a second round of threshold swaps.

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fences.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/platform_rc.tcl
set ::clock_tree_built 1

# The parasitics are read before the SDC, because the port budgets count
# from the register whose clock arrival is nearest the mean, which the SDC
# finds when it is read. Read first, the SDC chose that register without
# wires, and the ECO counted the tile's inputs from a clock 12 ps earlier
# than sign-off does (a dev build of the tile after commit feb56a1: +2.1 ps
# here, -9.8 ps in sign-off, tile_reset to u_agent_table.write_pointer[0]).
# With the SPEF read, the repair times the nets that it changes on wire-load
# models (EST-0027): the dev top's first round read its worst path (into
# tile 4) 55 ps better than it was once routed. A placement estimate made
# before the SPEF stopped repair_design (EST-0104, inconsistent parasitics
# state), so the second round (below) covers that loss instead.
proc eco_timing {spef_ss spef_ff} {
  read_spef -corner ss $spef_ss
  read_spef -corner ff $spef_ff
  read_sdc $::env(SDC)
  uplevel #0 [list source $::env(FLOW_DIR)/test_free.tcl]
  set_propagated_clock [all_clocks]
}
eco_timing $::env(SPEF_SS) $::env(SPEF_FF)
set block [ord::get_db_block]

# A level with tiles repairs without pin swaps and gate clones, which would
# reconnect a clamp's input on its dont_touch net (ODB-0373).
set repair_moves {}
set design_margins {}
set legalize_options {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set repair_moves {-skip_pin_swap -skip_gate_cloning}
    set design_margins {-slew_margin 25 -cap_margin 20 -max_wire_length 120}
    set legalize_options {-max_displacement {80 40}}
    break
  }
}
set top_layer $::env(TOP_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

# The router of an ECO session does not keep the width table's 0.072 um
# spacing to the top trunk's 0.16 um wires on M7. In run rel14 it put
# net2242 0.032 um from clknet_clkroot_drive2261, which it did not report
# and sign-off's routing check did. The global router therefore gets no
# room on ECO_AVOID_LAYER where it is set, so the nets that the ECO routes
# again are guided below it. The routing range stays, because the nets
# that keep their wires have guides there (DRT-0155 otherwise).
if {[info exists ::env(ECO_AVOID_LAYER)]} {
  set_global_routing_layer_adjustment $::env(ECO_AVOID_LAYER) 1.0
}

report_worst_slack -max
report_worst_slack -min

# DETAILED ROUTING OF THE CHANGED NETS
# The router can stop on a pin without an access point (DRT-1231), on a net
# that the repair did not touch: rel4's and rel5's tile ECOs stopped so at a
# flip-flop's D pin after 357 hold buffers had been placed. The nets of the
# named pin's cell then lose their wires and the router runs again, up to
# eight times. Only after that does every signal net lose its wires. In rel5
# that full routing met no DRT-1231 but left setup at -10.9 ps, because
# the new wires had not been repaired; the round after it (below) repairs
# them.
proc eco_detailed_route {block} {
  for {set attempt 1} {$attempt <= 8} {incr attempt} {
    # The error's result is only its code, so the router's messages are
    # kept as well to find the pin.
    # A clean run may leave no report, so the last one goes first.
    set output ""
    file delete $::env(REPORT_DIR)/6_eco_drc.rpt
    if {![catch {tee -variable output [list detailed_route -output_drc $::env(REPORT_DIR)/6_eco_drc.rpt -verbose 1]} message]} {
      eco_route_markers $block
      return 0
    }
    if {$message ne "DRT-1231" || ![regexp {Pin (\S+) does not have access point} $output -> pin_name]} {
      error $message
    }
    # The router names the cell as the database does, escapes included.
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "DRT-1231 on $pin_name, whose cell is not in the block"
    }
    # Its clock net keeps its wires unless the named pin is on it.
    set pin_net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    set cleared 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
      }
      if {[$net getSigType] ne "CLOCK" || $net eq $pin_net} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
    puts "ECO DRT-1231 attempt $attempt: $pin_name, $cleared nets of [$inst getName] routed again"
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "ECO DRT-1231 after 8 attempts: $cleared signal nets routed again in full"
  file delete $::env(REPORT_DIR)/6_eco_drc.rpt
  detailed_route -output_drc $::env(REPORT_DIR)/6_eco_drc.rpt -verbose 1
  eco_route_markers $block
  return 1
}

# MARKERS LEFT BY THE ROUTER
# In a dev build after commit b9a055f, the top's second round ended with 49
# markers (shorts and spacing between new buffers' nets and their
# neighbours) that the router's last 40 iterations left untouched. The
# signal nets named in the markers then lose their wires and are routed
# once more.
proc eco_route_markers {block} {
  set report $::env(REPORT_DIR)/6_eco_drc.rpt
  if {![file exists $report]} {
    return
  }
  set channel [open $report]
  set text [read $channel]
  close $channel
  set markers [regexp -all {violation type:} $text]
  if {$markers == 0} {
    return
  }
  set nets {}
  foreach {-> name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      dict set nets $name $net
    }
  }
  foreach net [dict values $nets] {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO: $markers markers after detailed routing, [dict size $nets] of their nets routed again"
  file delete $report
  detailed_route -output_drc $report -verbose 1
}

# A cell and its twin at another threshold voltage: the kit names them
# alike but for the last field (L, R or SL), and draws them alike.
proc vt_twin {before after} {
  set pattern {^(.*_ASAP7_75t_)(L|R|SL)$}
  return [expr {[regexp $pattern [$before getName] -> stem_before] &&
    [regexp $pattern [$after getName] -> stem_after] && $stem_before eq $stem_after}]
}

# ONE ROUND: REPAIR, LEGALIZATION, ROUTING OF THE CHANGED NETS
proc eco_round {block round repair_moves design_margins legalize_options} {
  # A later round only swaps cells to a faster threshold voltage. The kit
  # draws the L, R and SL flavours of a cell alike, so the swapped cells keep
  # their place. In a dev build after commit b9a055f, a second round that
  # also buffered and resized left the top with 42 to 49 router markers
  # (shorts and spacing at new buffers' nets) that the router did not work
  # on, whether it ran in the first round's session or in its own. The
  # swaps still take the wires off their cells' nets (17 nets in the dev
  # top, whether the global router was in its incremental mode or not), so
  # those nets are routed again as in the first round. Without the global
  # router started, the first swap crashed in its callback (signal 11 in
  # GlobalRouter::addDirtyNet).
  # The swap move also took three wire buffers of the dev top to a larger
  # size (BUFx16f, "up match"), which overlapped their neighbours. A cell
  # that changed more than its threshold voltage takes instead the SLVT
  # twin of the cell it was, which keeps its place and wires: one of those
  # buffers, a BUFx2_ASAP7_75t_L driving 23 fF of wire into tile 4's
  # scan_in[0], held the top's worst path.
  if {$round > 1} {
    set masters {}
    foreach inst [$block getInsts] {
      dict set masters [$inst getName] [$inst getMaster]
    }
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}$repair_moves
    set swapped 0
    set restored 0
    foreach inst [$block getInsts] {
      set master [dict get $masters [$inst getName]]
      if {$master eq [$inst getMaster]} {
        continue
      }
      if {[vt_twin $master [$inst getMaster]]} {
        incr swapped
        continue
      }
      set twin [[ord::get_db] findMaster [regsub {_(L|R|SL)$} [$master getName] _SL]]
      if {$twin ne "NULL"} {
        $inst swapMaster $twin
        incr swapped
      } else {
        $inst swapMaster $master
        incr restored
      }
    }
    puts "ECO round $round: $swapped cells swapped to another threshold voltage, $restored resized cells restored"
    report_worst_slack -max
    global_route -end_incremental
    puts "ECO round $round: threshold swaps only, their nets routed again"
    return [eco_detailed_route $block]
  }

  # Cells that are there now are held LOCKED, so that only new and resized
  # cells move in legalization.
  remove_fillers
  set placed {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set placed [$inst getName] [list [$inst getMaster] [$inst getLocation]]
      $inst setPlacementStatus LOCKED
    }
  }
  # At the top, incremental routing stopped on a wrapped edge usage
  # (GRT-0228), so there every net is routed again globally after repair,
  # and the detailed router takes the nets whose wires were removed.
  set incremental [expr {$repair_moves eq {}}]
  if {$incremental} {
    global_route -start_incremental
  }
  if {$design_margins ne {} && $round == 1} {
    uplevel #0 [list source $::env(FLOW_DIR)/clock_eco.tcl]
  }

  # The top also repairs slew on the extracted parasitics, with the margins
  # of its routing stage. Setup is repaired with a margin, because sign-off
  # read the top's ECO result 10.4 ps worse than this session (scan_in[7]
  # into tile 3: +6.5 ps here, -3.9 ps in run top3).
  # The repair estimates its own wires, and left a BUFx16f driving 62
  # scan-enable pins at 317 ps of slew at SS and 328 ps at FF on the
  # extracted parasitics (run top4), so the top's nets are also held to a
  # fanout of 32.
  # The tile repairs slew here too, with a margin of 10%: run rel3 left four
  # data pins at 322 to 323 ps on sign-off's parasitics, against 320 ps.
  if {$design_margins ne {}} {
    set_max_fanout 32 [current_design]
    repair_design {*}$design_margins
  } else {
    repair_design -slew_margin 10
  }
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}$repair_moves
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 {*}$repair_moves

  # A resized cell stays LOCKED and keeps its corner, so it is freed before
  # legalization. The first tile ECO left an upsized inverter overlapping a
  # flip-flop (DPL-0033).
  dict for {name cell} $placed {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [$inst getMaster] ne [lindex $cell 0]} {
      $inst setPlacementStatus PLACED
    }
  }
  adopt_into_fences $block
  detailed_placement {*}$legalize_options
  foreach name [dict keys $placed] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }

  # A net whose cell is new, resized or moved loses its wires, so that the
  # router takes it again from its pins.
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getSourceType] eq "DIST"} {
      continue
    }
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getMaster] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed [$net getName] $net
      }
    }
  }
  foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO round $round: [dict size $changed] nets routed again"
  # At the top, global routing of the cleared nets among the routed ones
  # can end with congestion (GRT-0116: a dev build after commit b9a055f,
  # 299 nets). Their guides are then made with the congestion allowed, the
  # overflow is in the round's congestion report, and the detailed router
  # resolves it or leaves markers that sign-off's routing check reads.
  if {$incremental} {
    global_route -end_incremental
  } else {
    set report $::env(REPORT_DIR)/6_eco_congestion_round$round.rpt
    if {[catch {global_route -resistance_aware -verbose -congestion_report_file $report} message]} {
      if {$message ne "GRT-0116"} {
        error $message
      }
      puts "ECO round $round: global routing ended with congestion, routed again with it allowed"
      global_route -resistance_aware -verbose -allow_congestion -congestion_report_file $report
    }
  }
  return [eco_detailed_route $block]
}

# EXTRACTION
# extract_parasitics drops the router's patches from the database that it
# reads (sign-off found 6,921 Min_Area markers on M2 in a dev build that
# extracted in this session), so a copy is extracted in a session of its
# own (flow/extract.tcl) and its parasitics are read here, with the SDC
# after them.
proc eco_extract {round} {
  set stem $::env(REPORT_DIR)/6_eco_round$round
  write_db $stem.odb
  exec env INPUT_DB=$stem.odb OUTPUT_SPEF=$stem.spef openroad -no_init -exit \
    $::env(FLOW_DIR)/extract.tcl > $stem.log 2>@1
  eco_timing $stem.spef $stem.spef
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  puts [format "ECO round %d on extracted wires: setup %.1f ps, hold %.1f ps" $round \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  file delete $stem.odb
  return [list $setup $hold $stem.spef]
}

# ROUNDS
# Each round runs in a session of its own (ECO_ROUND, 1 when unset), on the
# parasitics extracted after the round before. The second, of threshold
# swaps only (eco_round), follows when the first ends below zero on its own
# extracted wires, and always after the full routing of the DRT-1231
# fallback.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
set full [eco_round $block $round $repair_moves $design_margins $legalize_options]
check_antennas -report_file $::env(REPORT_DIR)/6_eco_antennas_round$round.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $::env(OUTPUT_DB)

lassign [eco_extract $round] setup hold spef
if {$round == 1 && ($full || $setup < 0 || $hold < 0)} {
  set log [file join [file dirname $::env(REPORT_DIR)] logs 6_0_eco_round2.log]
  puts "ECO round 2 in its own session, log in $log"
  set failed [catch {exec env ECO_ROUND=2 INPUT_DB=$::env(OUTPUT_DB) SPEF_SS=$spef SPEF_FF=$spef \
    openroad -no_init -exit $::env(FLOW_DIR)/eco.tcl > $log 2>@1} message]
  set channel [open $log]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[string match "ECO *" $line]} {
      puts $line
    }
  }
  if {$failed} {
    puts [join [lrange $lines end-40 end] \n]
    error "ECO round 2 failed: $message"
  }
}
file delete $spef

