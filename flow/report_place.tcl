# Placed timing at one corner (CORNER=SS for setup, FF for hold), with the
# SDC's own derates and ideal clocks, and the size of the placed design.

source $::env(FLOW_DIR)/platform.tcl
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
read_sdc $::env(SDC)
source $::env(FLOW_DIR)/platform_rc.tcl
estimate_parasitics -placement

set corner [string tolower $::env(CORNER)]
set block [ord::get_db_block]

# TIMING
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# SIZE
# Utilization counts standard cells and taps over the area of the rows, which
# at the top leaves out the tiles and their halos.
set dbu [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set cell_area 0.0
set instances 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  incr instances
  if {[$inst getSourceType] eq "DIST"} {
    incr taps
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
report_design_area

puts [format "SUMMARY corner %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f instances %d taps %d cell_area_um2 %.1f utilization_pct %.1f" \
  $corner $setup_wns $setup_tns $hold_wns $hold_tns $instances $taps $cell_area [expr {100 * $cell_area / $row_area}]]
