# Global route, then repair on its parasitics

source flow/backend.tcl
load_clocked_stage

pin_access

# The top's route keeps an overflow over the partitions' SRAM rows that its extra rounds, three
# minutes each on a loaded machine, did not clear, and every incremental route after a repair
# began them again while it took the clock's wide rule off one net at a time. The top therefore
# takes two rounds, no repair here, and goes to the detailed router as it is.
# The stock subtrees' wide rules go too, since the router also began its rounds again each
# time that it took one of them off; only the trunk keeps its double width.
if {$level eq "kangaroo_srf"} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
      $net setNonDefaultRule NULL
    }
  }
  global_route_report groute_first -congestion_iterations 2
  estimate_parasitics -global_routing
  report_corner_timing
  report_clock_tree
  report_clock_slew
  report_cells
  report_paths groute 50
  write_stage
  exit
}

global_route_report groute_first
estimate_parasitics -global_routing
report_corner_timing first_

# Electrical repair on the routed estimate
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Setup and hold repair at both corners
# Every change is routed incrementally, and that route is kept for the detailed router: a fresh
# route moved the clock branches enough to take 6 ps from the fast corner's hold. Buffer removal
# stays off, since it took out the hold cells of the tree stage for a few ps of setup.
estimate_parasitics -global_routing
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_open -setup_margin 5 -hold_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
mend_hold 10 {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Input paths keep 25 ps of hold here. Their slack hangs on the gap between the register's clock
# and the mean, which moved by up to 15 ps from this estimate to the extracted layout and left
# 32 switch inputs 12 ps short at the fast corner.
mend_hold 25 {global_route -start_incremental} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
} [all_inputs]
check_placement -verbose
global_connect_all
check_overflow

estimate_parasitics -global_routing
report_corner_timing
report_clock_tree
report_clock_slew
report_cells
report_paths groute 50
write_stage
