# Final database, DEF, netlist and extracted parasitics, with the timing they give

source flow/backend.tcl
load_clocked_stage 0
global_connect_all
check_placement -verbose

# The database records the layers that the detailed router used, not the global router's M8.
set_detailed_route_layers

# The database and DEF go out ahead of extraction, which drops the router's patches.
write_stage
set stem [file rootname $::env(OUTPUT)]
write_def $stem.def
set physical_only [lsort -unique [lmap inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  set name
}]]
write_verilog -remove_cells $physical_only $stem.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves both corners.
read_extracted $stem.spef
read_constraints
report_parasitic_annotation -report_unannotated

report_corner_timing
report_clock_tree
report_clock_slew
report_cells
report_paths final 50
