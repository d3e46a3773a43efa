# Hold repair in scan shift, where the chains, scan_in and scan_en run on test_clk

source flow/backend.tcl
if {$::env(MODE) ne "shift"} {
  error "hold_shift.tcl needs MODE=shift, not $::env(MODE)"
}
load_clocked_stage
estimate_parasitics -placement
if {$level eq "kangaroo_srf"} {
  source flow/kangaroo_srf/test_clock.tcl
  balance_test_clock $reg_mux $test_input {} {estimate_parasitics -placement}
  estimate_parasitics -placement
}

# The top's functional data inputs
# The cluster, sequencer and memory ports reach the same registers over the same tree in both
# modes, with budgets from the same mean arrival, so their hold is left to the functional stages,
# which weigh each hold cell against the functional setup. Repaired here against the shift mode's
# 10 ns setup, a 127 ps hold cell went onto mem_st_ready, the memory port's most critical input
# (run kangaroo_srf-route-20). The register port's inputs stay in this repair, since in shift they
# run on test_clk over the register port's own tree. This exception is the stage's alone: sign-off
# and the final shift report time these inputs' hold in shift. The partitions keep their inputs in
# this repair, as their routed and signed-off runs were made with it.
if {$level eq "kangaroo_srf"} {
  set functional_inputs [get_ports -filter "direction == input" {cl* seq_* mem_*}]
  if {[llength $functional_inputs] == 0} {
    error "no functional data inputs matched at the top"
  }
  set_false_path -hold -from $functional_inputs
  report_value functional_inputs_left_to_func [llength $functional_inputs]
}
report_corner_timing before_

unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_open -hold -hold_margin 10 -verbose
mend_hold 10 {} {estimate_parasitics -placement}

# The scan inputs keep 40 ps. Their slack hangs on the chain head's clock against the mean, and
# the routed partitions came out 7 ps short at the fast corner after 10 ps here, and cs_switch
# 0.4 ps short after 25. The other inputs are left to the functional stages, since their paths
# and clocks are the same in both modes: given 40 ps here as well, the ex_data inputs of cs_switch
# took 2,897 cells (run cs_switch-route-5).
mend_hold 40 {} {estimate_parasitics -placement} [get_ports scan_in*]
detailed_placement
check_placement -verbose
global_connect_all

estimate_parasitics -placement
report_corner_timing
report_cells
report_paths hold_shift 20
write_stage
