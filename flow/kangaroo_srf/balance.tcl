# Top clock balance on the global route
#
# The taps built and balanced at the tree stage on the placement estimate are balanced again on a
# first global route (flow/kangaroo_srf/taps.tcl): each delay chain loses or gains whole buffers
# until its registers meet one target. The stage keeps the netlist and the placement; the global
# route stage routes afresh. It is a stage of its own because the resizer refuses to start
# (EST-0104) once cells have been added or removed outside it after an estimate, and the global
# route stage repairs with it after its first route.

source flow/backend.tcl
source flow/kangaroo_srf/taps.tcl
load_clocked_stage

pin_access
set_top_route_options
global_route_report balance_first {*}$::first_route_options
estimate_routed_parasitics
report_clock_tree first_
report_corner_timing first_

balance_routed_taps BUFx4f_ASAP7_75t_SL estimate_routed_parasitics

# The SDC again, so that the port budgets count from the balanced mean
read_constraints
estimate_routed_parasitics
check_placement -verbose
global_connect_all
report_clock_tree
report_clock_slew
report_corner_timing
report_cells
report_paths balance 50
write_stage
