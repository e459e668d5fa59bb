# OUTSIDE DRIVER
# The timing views are written from the same constraints without it.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

source constraints/ivh_tile_views.sdc
