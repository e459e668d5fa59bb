# SUPPLIES
# OpenROAD reads no supply commands, so the supplies are bound by the power
# grid of the top. PD_TOP is on VDD and VSS and is never switched. PD_RING is
# on VDD_RING and VSS, which the package switches off, so there is no switch
# cell on the die.

# DOMAINS
create_power_domain PD_TOP -elements {.}
create_power_domain PD_RING -elements {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# ISOLATION
# The clamps already stand in the RTL as ivh_iso_and wrappers. If this file is
# read before initialize_floorplan, the strategy is evaluated there. No kit
# cell is an isolation cell in Liberty, so nothing is added, but every tile
# output gets a warning and PD_RING gets an empty exclusive region.
set_isolation ISO_RING_OUT -domain PD_RING -applies_to outputs -clamp_value 0 \
  -isolation_signal clamp_enable -isolation_sense low -location parent
use_interface_cell -domain PD_RING -strategy ISO_RING_OUT -lib_cells {AND2x2_ASAP7_75t_R} ISO_RING_AND
