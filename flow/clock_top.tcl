# TOP CLOCK TREE
# A trunk along the spine from the clk pin. The tile clock gate stands at
# the middle of the four tile columns and feeds two buffers, one for each
# half, which drive the clock pins of the four tiles around them. All eight
# tile pins are so the same distance from the gate. The top's own registers
# hang on taps off the trunk, each tap driving its leaf buffers, and the
# balance step then delays every tap to the tiles' flip-flops.

set trunk_master BUFx24_ASAP7_75t_SL
set gate_master ICGx8DC_ASAP7_75t_SL
set leaf_size 24
# A leaf whose flip-flops spread over a box wider plus higher than this, in
# um, is split. In a dev build at commit 4a36970, which measured the longer
# side only (limit 60 um), one leaf held 21 L3 stage flip-flops within 5 um
# and two flip-flops 52 um west and 52 um south of them. The one to the
# south had 61.3 ps of clock slew at TT (limit 60 ps) and the latest clock
# at the ports. Compact leaves measure 6 to 15 um, and columns of 24
# flip-flops 58 um.
set leaf_span 50
set tap_size 8
# Taps are split like leaves, so that a clamp enable far from the other
# registers, on a leaf of its own, gets a small tap beside it, which the
# balance step then delays like any other tap. With the clamp enables' leaves
# on taps 60 to 110 um away, in a trial on the placed top of a dev build at
# commit 4a36970, they were clocked 35 to 41 ps after the mean arrival at
# SS on the placement estimate, against a port skew limit of 44.4 ps. Hung
# on a tap directly, with no leaf buffer, two home ring registers came 28 ps
# before the mean at SS in run rel11, and 49.2 ps of skew at FF on the hop
# from stop 7 (limit 40 ps), so every group keeps its leaf.
set tap_span 60

# The leaves and taps are LVT, as the plan gives clock buffers: they lie
# behind the taps' delay stages, so their slower edge costs no insertion at
# the tiles, and LVT takes about 9% less internal power than SLVT. A leaf is
# sized for the flip-flops that it drives, and a tap for its leaves.
proc leaf_master {count} {
  if {$count <= 6} {
    return BUFx4f_ASAP7_75t_L
  } elseif {$count <= 14} {
    return BUFx8_ASAP7_75t_L
  }
  return BUFx12f_ASAP7_75t_L
}

proc tap_master {count} {
  if {$count <= 2} {
    return BUFx4f_ASAP7_75t_L
  }
  return BUFx12f_ASAP7_75t_L
}

# The clock nets are estimated on M6, which carries the trunk's east-west
# runs.
set_wire_rc -clock -layer M6

set clock_net [[$block findBTerm clk] getNet]
set gate ""
set registers {}
foreach iterm [net_sinks $clock_net] {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    set gate [$iterm getInst]
  } else {
    lappend registers $iterm
  }
}
if {$gate eq ""} {
  error "no tile clock gate on [$clock_net getName]"
}
set tile_net [[$gate findITerm GCLK] getNet]
set tile_pins [net_sinks $tile_net]
if {[llength $tile_pins] != 8} {
  error "the tile clock gate drives [llength $tile_pins] pins, not the eight tile clock pins"
}

# SPINE
# Its centre line lies halfway between the tile rows' facing edges.
set south_edge {}
set north_edge {}
foreach iterm $tile_pins {
  set box [[$iterm getInst] getBBox]
  lassign [sink_point $iterm] x y
  if {[$box yMin] > [[$block getDieArea] yMax] / 2} {
    lappend north_edge [$box yMin]
  } else {
    lappend south_edge [$box yMax]
  }
}
set spine_y [expr {([tcl::mathfunc::max {*}$south_edge] + [tcl::mathfunc::min {*}$north_edge]) / 2}]
lassign [centroid $tile_pins] middle_x

# TILE BRANCHES
set west {}
set east {}
foreach iterm $tile_pins {
  lassign [sink_point $iterm] x
  if {$x < $middle_x} {
    lappend west $iterm
  } else {
    lappend east $iterm
  }
}
foreach {side pins} [list west $west east $east] {
  lassign [centroid $pins] x
  insert_driver $block $tile_net $pins $trunk_master clktile_$side [list $x $spine_y]
}
move_to $gate [list $middle_x $spine_y]
swap_master $gate $gate_master

# LEAVES AND TAPS OF THE TOP'S REGISTERS
# Taps are formed within three zones along the spine, so that no tap spans
# two of them: the home region's end, up to the middle of the tile columns,
# and beyond.
set halfway_x [expr {$middle_x / 2}]
set leaves {}
set tap_loads {}
foreach group [cluster_sinks $registers $leaf_size $leaf_span] {
  set leaf [insert_driver $block $clock_net $group [leaf_master [llength $group]] clkleaf_[llength $leaves] \
              [centroid $group]]
  lappend leaves $leaf
  lappend tap_loads [$leaf findITerm A]
}
set zones {near {} mid {} far {}}
foreach pin $tap_loads {
  lassign [sink_point $pin] x
  if {$x < $halfway_x / 2} {
    dict lappend zones near $pin
  } elseif {$x < $middle_x} {
    dict lappend zones mid $pin
  } else {
    dict lappend zones far $pin
  }
}
set taps {}
set tap_pins {near {} mid {} far {}}
dict for {zone pins} $zones {
  if {[llength $pins] == 0} {
    continue
  }
  foreach group [cluster_sinks $pins $tap_size $tap_span] {
    set tap [insert_driver $block $clock_net $group [tap_master [llength $group]] clktap_[llength $taps] \
               [centroid $group]]
    lappend taps $tap
    dict lappend tap_pins $zone [$tap findITerm A]
  }
}

# TRUNK
# A buffer at the pin drives the home region's taps and a trunk buffer
# halfway to the tile clock gate. That one drives the taps around it, the
# gate, and a buffer beside the gate for the taps in the east half.
set pin_box [[$block findBTerm clk] getBBox]
set mid [concat [list [$gate findITerm CLK]] [dict get $tap_pins mid]]
if {[llength [dict get $tap_pins far]]} {
  set east [insert_driver $block $clock_net [dict get $tap_pins far] $trunk_master clktrunk_east \
              [list $middle_x $spine_y]]
  lappend mid [$east findITerm A]
}
set trunk [insert_driver $block $clock_net $mid $trunk_master clktrunk [list $halfway_x $spine_y]]
set near [concat [dict get $tap_pins near] [list [$trunk findITerm A]]]
insert_driver $block $clock_net $near $trunk_master clkroot [list [expr {[$pin_box xMax] + 2000}] $spine_y]

# REGISTER PORT CLOCK
# The 42 registers on cfg_clk get leaves and one root of their own.
set config_net [[$block findBTerm cfg_clk] getNet]
set config_leaves {}
foreach group [cluster_sinks [net_sinks $config_net] $leaf_size] {
  lappend config_leaves [insert_driver $block $config_net $group BUFx4f_ASAP7_75t_L \
                           clkleaf_cfg_[llength $config_leaves] [centroid $group]]
}
set config_pins [lmap leaf $config_leaves {$leaf findITerm A}]
insert_driver $block $config_net $config_pins BUFx8_ASAP7_75t_L clkroot_cfg [centroid $config_pins]

# TRUNK RULE
# 0.16 um on M7, the next width that its width table allows after the
# minimum, at the 0.072 um spacing that it needs, which M5 and M6 keep as
# well. With 0.12 um on M5 and 0.16 um on M6 too, sign-off's routing check
# found six Metal_Spacing markers on M5 and M6 at the root's and the delay
# stages' nets in a dev build after commit 247c292, which the router had not
# reported, as the tile's M4 and M5 had in run rel3.
# The nets to the clk pin and to the tile pins keep the default rule,
# because a wide wire on a minimum-width M5 pin breaks the rectangles-only
# rule there. A rule of spacing alone on those three nets stopped global
# routing with an edge usage that had wrapped (GRT-0228, usage 65451 against
# 3300, run rel5).
create_ndr -name clock_trunk -spacing {M5:M7 0.072} -width {M7 0.16}
foreach name [list clknet_clkroot clknet_clktrunk clknet_clktrunk_east [$tile_net getName]] {
  assign_ndr -ndr clock_trunk -net $name
}
