# Timing of a routed stage in the session's mode, from its extracted parasitics

source flow/backend.tcl
load_clocked_stage 0
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF)
}
read_constraints
report_corner_timing
report_clock_tree
report_paths $stage 20
