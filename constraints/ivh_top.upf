# SUPPLIES
# OpenROAD reads no supply commands, so the supplies are bound by the power
# grid of the top. PD_TOP is on VDD and VSS and is never switched. The
# PD_RING domains are on VDD_RING and VSS, which the package switches off, so
# there is no switch cell on the die.

# DOMAINS
# Every tile is a domain of its own on the ring supply, because each tile's
# clamps have their own enable.
create_power_domain PD_TOP -elements {.}
create_power_domain PD_RING_0 -elements {u_tile_0}
create_power_domain PD_RING_1 -elements {u_tile_1}
create_power_domain PD_RING_2 -elements {u_tile_2}
create_power_domain PD_RING_3 -elements {u_tile_3}
create_power_domain PD_RING_4 -elements {u_tile_4}
create_power_domain PD_RING_5 -elements {u_tile_5}
create_power_domain PD_RING_6 -elements {u_tile_6}
create_power_domain PD_RING_7 -elements {u_tile_7}

# ISOLATION
# The clamps already stand in the RTL as ivh_iso_and wrappers. If this file is
# read before initialize_floorplan, the strategy is evaluated there. No kit
# cell is an isolation cell in Liberty, so nothing is added, but every tile
# output gets a warning and each PD_RING domain gets an empty exclusive region.
# Repair may resize a clamp to another drive or threshold voltage of the AND2.
set_isolation ISO_RING_0 -domain PD_RING_0 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[0\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_0 -strategy ISO_RING_0 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_0
set_isolation ISO_RING_1 -domain PD_RING_1 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[1\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_1 -strategy ISO_RING_1 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_1
set_isolation ISO_RING_2 -domain PD_RING_2 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[2\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_2 -strategy ISO_RING_2 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_2
set_isolation ISO_RING_3 -domain PD_RING_3 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[3\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_3 -strategy ISO_RING_3 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_3
set_isolation ISO_RING_4 -domain PD_RING_4 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[4\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_4 -strategy ISO_RING_4 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_4
set_isolation ISO_RING_5 -domain PD_RING_5 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[5\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_5 -strategy ISO_RING_5 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_5
set_isolation ISO_RING_6 -domain PD_RING_6 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[6\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_6 -strategy ISO_RING_6 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_6
set_isolation ISO_RING_7 -domain PD_RING_7 -applies_to outputs -clamp_value 0 \
  -isolation_signal {g_enable\[7\].u_clamp_enable.clamp_enable} -isolation_sense low -location parent
use_interface_cell -domain PD_RING_7 -strategy ISO_RING_7 -lib_cells {AND2x2_ASAP7_75t_R AND2x2_ASAP7_75t_L AND2x2_ASAP7_75t_SL AND2x4_ASAP7_75t_R AND2x4_ASAP7_75t_L AND2x4_ASAP7_75t_SL AND2x6_ASAP7_75t_R AND2x6_ASAP7_75t_L AND2x6_ASAP7_75t_SL} ISO_RING_AND_7
