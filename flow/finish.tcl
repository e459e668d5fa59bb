# Fill, supplies, and the final database, netlist, DEF and parasitics.

source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set stem [file rootname $::env(OUTPUT_DB)]

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect

write_db $::env(OUTPUT_DB)
write_def $stem.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $stem.v

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same
# parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef ${stem}_ss.spef
file copy -force ${stem}_ss.spef ${stem}_ff.spef
