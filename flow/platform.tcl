# ASAP7 Liberty of one corner (CORNER = SS or FF), read in place. Each
# session loads a single corner.

set platform $::env(FLOW_HOME)/platforms/asap7
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]

source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  set prefix $platform/lib/NLDM/asap7sc7p5t
  read_liberty ${prefix}_AO_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${prefix}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
  read_liberty ${prefix}_OA_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${prefix}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  read_liberty ${prefix}_SEQ_${vt}_${corner}_nldm_220123.lib
}

set macro_libs MACRO_LIBS_$corner
foreach lib [expr {[info exists ::env($macro_libs)] ? $::env($macro_libs) : {}}] {
  read_liberty $lib
}
