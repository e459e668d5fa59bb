set settings [exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/settings.py tile]
set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)

# TAPS
set tap [dict get $settings tap_master]
tapcell -distance [dict get $settings tap_distance_um] -tapcell_master $tap -endcap_master $tap

# SUPPLIES
# The tile's VDD is joined to VDD_RING at the top.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# M6 straps are the tile's supply pins, the highest layer the tile owns.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6} {
  set strap [string tolower $layer]
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $settings grid.$strap.width] \
    -spacing [dict get $settings grid.$strap.spacing] \
    -pitch [dict get $settings grid.$strap.pitch] \
    -offset [dict get $settings grid.$strap.offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS
write_db $::env(OUTPUT_DB)
