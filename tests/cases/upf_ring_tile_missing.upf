# The ring domain names u_tile_8, which does not exist, and leaves out
# u_tile_7. scripts/check_upf.tcl must fail with it on the top.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_RING -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_8}

set_isolation ISO_RING_OUT -domain PD_RING -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_enable -isolation_sense low -location parent
use_interface_cell -domain PD_RING -strategy ISO_RING_OUT -lib_cells {AND2x2_ASAP7_75t_R} ISO_RING_AND
