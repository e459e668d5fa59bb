set settings [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/settings.py tile]
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
set block [ord::get_db_block]

# OUTLINE
# The core is sized from the cell area of the scan-swapped netlist.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set row [dict get $settings row_um]
set site [dict get $settings site_um]
set aspect [dict get $settings aspect]
set core_area [expr {$cell_area / [dict get $settings utilization]}]

set core_height [expr {$row * round(sqrt($core_area / $aspect) / $row)}]
set core_width [expr {$site * round($core_area / $core_height / $site)}]
set margin [dict get $settings core_margin_um]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "cell area %.1f um2, core %.3f x %.3f um, utilization %.2f%%, aspect %.3f" \
  $cell_area $core_width $core_height [expr {100 * $cell_area / ($core_width * $core_height)}] \
  [expr {$core_width / $core_height}]]

# Kept with the design for the floorplan check, since repair changes the
# cell area later.
odb::dbDoubleProperty_create $block sized_cell_area_um2 $cell_area

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(OUTPUT_DB)
