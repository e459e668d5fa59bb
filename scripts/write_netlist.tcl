# Netlist of a database for the checks, while a stage has no netlist of its
# own. Physical-only cells are left out.
read_db $::env(INPUT_DB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(OUTPUT_NETLIST)
