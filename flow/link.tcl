set platform $::env(FLOW_HOME)/platforms/asap7

# TECHNOLOGY AND CELLS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [expr {[info exists ::env(MACRO_LEFS)] ? $::env(MACRO_LEFS) : {}}] {
  read_lef $lef
}
source $::env(FLOW_DIR)/platform.tcl

read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

write_db $::env(OUTPUT_DB)
