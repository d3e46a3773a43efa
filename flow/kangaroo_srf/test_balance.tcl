# Test clock balance of the register port's tree on the global route, in scan shift
#
# The shift stage balances the register port's test clock to the rest of the tree on the
# placement estimate (flow/kangaroo_srf/test_clock.tcl), and the balance stage then moves the
# core's taps on a global route (flow/kangaroo_srf/balance.tcl). In run kangaroo_srf-route-18 the
# register port's registers were then clocked about 150 ps after the rest in shift at SS, and
# sign-off read hold -114.9 ps there from the register target into the register port. This stage
# balances the register port's chain again on the balance stage's global route, by whole buffers,
# and routes the changed nets incrementally. It makes no repair, since the resizer refuses to
# start (EST-0104) after raw netlist edits in its session.

source flow/backend.tcl
if {$::env(MODE) ne "shift"} {
  error "test_balance.tcl needs MODE=shift, not $::env(MODE)"
}
load_clocked_stage
if {![grt::have_routes]} {
  error "[file tail $::env(INPUT)] holds no global route"
}
set_top_route_options
estimate_routed_parasitics
report_corner_timing before_

source flow/kangaroo_srf/test_clock.tcl
balance_test_clock $reg_mux $test_input {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental {*}$::route_options
  estimate_routed_parasitics
}

check_placement -verbose
global_connect_all
report_corner_timing
report_cells
report_paths test_balance 20
write_stage
