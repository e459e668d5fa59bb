# Views of the tile for the top, one corner a session (CORNER=SS, TT or FF):
# with several corners loaded, the fast view gets the slow clock-to-output.

source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# The view SDC has no set_driving_cell, which would otherwise be counted
# into every arc of the model. A tile with its clock tree is timed with the
# tree propagated, so that the views carry its insertion delay, and a routed
# one (SPEF given) on its extracted parasitics.
set ::clock_tree_built 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match clknet_* [$net getName]]} {
    set ::clock_tree_built 1
    break
  }
}
read_sdc $::env(VIEW_SDC)
source $::env(FLOW_DIR)/platform_rc.tcl
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set corner [string tolower $::env(CORNER)]
set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
