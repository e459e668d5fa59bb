# TEST PORTS FREE IN REPAIR
# The functional SDC holds test_mode and scan_enable at 0, which hides the
# scan-enable net from repair_design and the shift paths from hold repair:
# the first routed tile had no buffer tree on scan_enable, with up to 58 ns
# of slew on its 3,256 scan-enable pins. The flow's placement, tree, routing
# and ECO sessions release both ports after each read_sdc, so that the net
# gets a tree and the shift paths get hold repair. Reports and sign-off keep
# each mode's case analysis.
unset_case_analysis [get_ports {test_mode scan_enable}]
# Both ports are quasi-static: each sign-off mode holds them constant
# (functional and power modes at 0; the scan modes set scan_enable before
# the shift and hold it through the shift). Released from case analysis they
# would be timed as single-cycle data from the port, which the first top
# tree read as a -355 ps setup path into the tile clock gate's SE pin and the
# tile route as -70 ps hold at every scan-enable pin; repair then spent its
# effort on paths that no mode has. These false paths live in the flow's
# sessions only; sign-off reads each mode's own SDC.
set_false_path -from [get_ports {test_mode scan_enable}]

# Setup margin at the tiles' inputs, in the same sessions.
source $::env(FLOW_DIR)/tile_margin.tcl
