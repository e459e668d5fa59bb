# Wire parasitics and cells kept from the resizer, once a design is loaded.

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the grid analysis
# (PSM-0021). These are the kit extraction rules' values at 0.04 um width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Clock nets are routed on M5 and above, so estimate them as M5.
set_wire_rc -clock -layer M5

# DONT USE
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DFFASR* DHL* DLL*}]
