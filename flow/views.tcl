# Hand-off views of a routed partition: its LEF abstract, or its Liberty at one corner

source flow/setup.tcl
read_db $::env(INPUT)

if {$::env(VIEW) eq "lef"} {
  source flow/block_lef.tcl
  write_block_lef $::env(OUTPUT)
  exit
}

if {[llength $corners] != 1} {
  error "a timing view is written with one corner loaded, not $corners"
}

# write_timing_model would count the clock port's driving cell into every arc, so the
# constraints are read with set_driving_cell left out.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_spef $::env(SPEF)
read_constraints

set corner [lindex $corners 0]
write_timing_model -scene $corner -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)
