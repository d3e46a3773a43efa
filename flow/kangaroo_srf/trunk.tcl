# Bare clock trunk at floorplan: from the PLL pin through its buffer, the test mux and the lock
# gate to the clock pins of the partitions, with the top's own registers left off, timed at SS

source flow/setup.tcl
load_stage
set_placement_layers

# The trunk's extracted figures, as in the tree stage (flow/kangaroo_srf/cts.tcl)
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance

# Clock path cells
# The PLL buffer stands just outside the ring below the PLL's clk_out pin, and the test mux and
# the lock gate follow it at the top of the logic column.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pll_pin [[$block findInst u_pll] findITerm clk_out]
set pin_box [$pll_pin getBBox]
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set core_y [[$block getCoreArea] yMin]
set x [expr {([$pin_box xMin] / $site - 10) * $site}]
set y [expr {(([$pin_box yMin] - round(9.0 * $dbu) - $core_y) / $row) * $row + $core_y}]
proc driver_of {net_name} {
  foreach iterm [[[ord::get_db_block] findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "no driver on $net_name"
}
set clock_path [list [driver_of clk_pll_buffered] [driver_of clk_core_free] [driver_of core_clk_out]]
foreach inst $clock_path {
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set y [expr {$y - 8 * $row}]
  report_value "clock_cell" "[$inst getName] ([[$inst getMaster] getName])"
}

# Only the partitions' clock pins stay on the gated clock. A partition's view from before its own
# tree puts every flop's clock pin behind its clk pin, so each clk pin is stood in for by the
# input of a BUFx16f in the north channel right above it, the load of the partition's root buffer.
set trunk [$block findNet core_clk_out]
foreach iterm [$trunk getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
  }
}
foreach bterm [$trunk getBTerms] {
  $bterm disconnect
}
set stand_in [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
foreach inst {u_srf0 u_srf1 u_switch u_srf2 u_srf3} {
  set box [[[$block findInst $inst] findITerm clk] getBBox]
  set load [odb::dbInst_create $block $stand_in ${inst}_clk_load]
  $load setLocation [expr {([$box xMin] / $site) * $site}] \
    [expr {(([$box yMax] + round(1.0 * $dbu) - $core_y) / $row + 1) * $row + $core_y}]
  $load setPlacementStatus FIRM
  [$load findITerm A] connect $trunk
}

clock_tree_synthesis -clk_nets core_clk_out -distance_between_buffers 100 -root_buf BUFx16f_ASAP7_75t_$primary_vt \
  -buf_list [lmap size {4f 8 12f 16f} {string cat BUFx${size}_ASAP7_75t_ $primary_vt}]
repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Insertion from the PLL pin to each partition's clock pin, late and early, with the derates
foreach inst {u_srf0 u_srf1 u_switch u_srf2 u_srf3} {
  set pin [get_pins ${inst}_clk_load/A]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  report_value "insertion_$inst" [format "late %.1f ps, early %.1f ps" $late $early]
}
# The leg to u_srf0, the longest, stage by stage back to the PLL
set out [open $build_dir/reports/trunk.paths w]
set iterm [[$block findInst u_srf0_clk_load] findITerm A]
while {1} {
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver $candidate
    }
  }
  if {$driver eq ""} {
    break
  }
  set inst [$driver getInst]
  set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  puts $out [format "%8.1f ps  %-40s %s" [get_property $pin arrival_max_rise] [$inst getName] \
    [[$inst getMaster] getName]]
  if {[[$inst getMaster] isBlock]} {
    break
  }
  # The clock enters a buffer on A, the lock gate on CLK and the test mux on A1.
  set iterm "NULL"
  foreach pin_name {CLK A A1} {
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm $pin_name]
    }
  }
  if {$iterm eq "NULL"} {
    break
  }
}
close $out
