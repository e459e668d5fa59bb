# Hand-off views of a final level, one view a session: VIEW=sdc writes the
# constraints of the mode in SDC, VIEW=liberty the timing model at CORNER
# (SS, TT or FF) on the parasitics in SPEF, and with OUTPUT_LEF the abstract.

source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set design [[ord::get_db_block] getName]

# The final stage has its clock tree, so the port budgets are taken from the
# propagated arrival at the registers, as in the stage reports.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# MODE CONSTRAINTS
# Written as the timer holds them, so that every port list and reference pin
# is resolved and the file needs none of the project's Tcl.
if {$::env(VIEW) eq "sdc"} {
  write_sdc -no_timestamp -digits 4 $::env(OUTPUT)
  exit
}

# TIMING MODEL
source $::env(FLOW_DIR)/platform_rc.tcl
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_clock_latency -source 0 [all_clocks]
set corner [string tolower $::env(CORNER)]
write_timing_model -library_name ${design}_$corner -cell_name $design $::env(OUTPUT)

# ABSTRACT
if {[info exists ::env(OUTPUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT_LEF)
}
