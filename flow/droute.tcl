# Fill, detailed route and the antenna check

source flow/backend.tcl
load_clocked_stage
if {![grt::have_routes]} {
  error "[file tail $::env(INPUT)] holds no global route"
}

# Fill
# The decap cells carry M1 shapes, so the rows are filled before routing: a cell placed among
# routed wires could break their spacing.
filler_placement [fill_cells]
check_placement -verbose
global_connect_all

# Detailed route
# At the top a round took 35 minutes when its global route still overflowed over the SRAM rows
# (runs/top-2.rst), so it stops after 15 rounds and lists what is left.
set drc_file $build_dir/reports/$stage.drc
set rounds [expr {$level eq "kangaroo_srf" ? [list -droute_end_iter 14] : {}}]
set_detailed_route_layers
detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1 {*}$rounds
if {![design_is_routed]} {
  error "some nets are left unrouted"
}
set markers 0
if {[file exists $drc_file]} {
  set in [open $drc_file]
  set markers [regexp -all -line {^\s*violation type:} [read $in]]
  close $in
}
report_value drc_markers $markers

# Antennas
# The kit's technology LEF has no antenna rules and no diode cell, so there is nothing to repair;
# the check still runs and fails the stage on any violation.
set antennas [check_antennas -report_file $build_dir/reports/$stage.antenna]
report_value antenna_violations $antennas
if {$antennas > 0} {
  error "$antennas antenna violations, and the kit has no diode cell to repair them"
}

report_cells
write_stage
