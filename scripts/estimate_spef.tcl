# Parasitics estimated from placement, written as SPEF, so that flat timing
# can run before a level is routed.
source $::env(FLOW_DIR)/platform.tcl
read_db $::env(INPUT_DB)
source $::env(FLOW_DIR)/platform_rc.tcl
estimate_parasitics -placement -spef_file $::env(OUTPUT_SPEF)
