# ASAP7 Liberty read in place. A session loads one corner (CORNER = SS, TT
# or FF), or with CORNERS = "SS FF" both, for repair after the clock tree.

set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

proc read_corner_liberty {corner args} {
  global platform
  foreach vt {LVT RVT SLVT} {
    set prefix $platform/lib/NLDM/asap7sc7p5t
    read_liberty {*}$args ${prefix}_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args ${prefix}_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty {*}$args ${prefix}_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args ${prefix}_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty {*}$args ${prefix}_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  set macro_libs MACRO_LIBS_$corner
  foreach lib [expr {[info exists ::env($macro_libs)] ? $::env($macro_libs) : {}}] {
    read_liberty {*}$args $lib
  }
}

if {[info exists ::env(CORNERS)]} {
  define_corners {*}[string tolower $::env(CORNERS)]
  foreach corner $::env(CORNERS) {
    read_corner_liberty $corner -corner [string tolower $corner]
  }
} else {
  read_corner_liberty [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
}
