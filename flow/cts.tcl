# Clock tree and repair after it, with the SS and FF corners loaded
# (CORNERS = "SS FF").

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fences.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/test_free.tcl
source $::env(FLOW_DIR)/platform_rc.tcl
set block [ord::get_db_block]

# A level with tiles repairs without pin swaps and gate clones, which would
# reconnect a clamp's input on its dont_touch net (ODB-0373).
set repair_moves {}
set has_tiles 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set repair_moves {-skip_pin_swap -skip_gate_cloning}
    set has_tiles 1
    break
  }
}

# CLOCK TREE
# LVT buffers, with clock wires estimated on M5. The tree's root nets get no
# double spacing, since repair on a tree with rules can stop (ODB-0445).
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none
adopt_into_fences $block
detailed_placement

# CONSTRAINTS AGAINST THE TREE
# The port budgets count from the mean clock arrival, which the SDC measures
# once the tree is flagged as built.
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/test_free.tcl
set_propagated_clock [all_clocks]
if {$has_tiles} {
  source $::env(FLOW_DIR)/balance_tiles.tcl
  read_sdc $::env(SDC)
  source $::env(FLOW_DIR)/test_free.tcl
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# REPAIR
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns 100 {*}$repair_moves
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0 -max_buffer_percent 30 {*}$repair_moves
adopt_into_fences $block
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# New clock and repair buffers join the supplies.
global_connect
write_db $::env(OUTPUT_DB)
