# Port buffers, electrical repair and setup repair at the slow corner on the global placement

source flow/setup.tcl
load_stage
set_placement_layers
estimate_parasitics -placement

# The widest nets already have their trees. A fanout limit makes repair_design buffer the
# rest before timing repair sees them.
set_max_fanout 20 [current_design]

buffer_ports

# The top: an input under case analysis in either mode gets no port buffer from buffer_ports, so
# test_mode stayed driven from its pin to 11 loads across the die (1.7 ns of slew in sign-off, run
# kangaroo_srf-route-3). It gets a buffer at its pin here, whose net repair_design then buffers.
# scan_en has its own tree (flow/fanout.tcl).
set repair_options {}
if {$level eq "kangaroo_srf"} {
  foreach name {test_mode} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set box [$bterm getBBox]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    insert_buffer -buffer_cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_$primary_vt] 0] \
      -net [get_nets [[$bterm getNet] getName]] -buffer_name port_buffer_$name \
      -net_name port_buffer_${name}_net \
      -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                      [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  # The top's long nets came out of extraction about 1.6 times slower than the estimate that
  # repaired them (160 pins over the slew limit, 150 to 280 um nets behind BUFx2 to BUFx5, run
  # kangaroo_srf-route-3), so the top repairs to 60% of the limit.
  set repair_options {-slew_margin 40}
}
repair_design {*}$repair_options
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_$primary_vt/L] 0]
repair_tie_fanout -separation 5 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_vt/H] 0]

estimate_parasitics -placement
repair_timing -setup -repair_tns 100

estimate_parasitics -placement
report_timing_summary
report_cells
report_paths repair 50
write_stage
