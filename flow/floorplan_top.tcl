set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# OUTLINE
# The die follows from the tile's size: two rows of four tiles, the spine
# between them, a strip along the north and south edges and a column at the
# west and east ends.
set settings [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/settings.py top]
set tile_master [[ord::get_db] findMaster [dict get $settings tile_master]]
set tile_width [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]
set outline [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/top_geometry.py $tile_width $tile_height]
puts "tile $tile_width x $tile_height um, die [lrange [dict get $outline die] 2 3] um"

initialize_floorplan -die_area [dict get $outline die] -core_area [dict get $outline core] \
  -site asap7sc7p5t
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

write_db $::env(OUTPUT_DB)
