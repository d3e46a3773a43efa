# Global route, then repair on its parasitics

source flow/backend.tcl
load_clocked_stage

pin_access

set first_options {}
if {$level eq "kangaroo_srf"} {
  set_top_route_options
  set first_options $::first_route_options
}

global_route_report groute_first {*}$first_options
estimate_routed_parasitics
report_corner_timing first_

# Electrical repair on the routed estimate
# The top's long nets read about 1.6 times slower extracted than here (run kangaroo_srf-route-3),
# so it repairs to 60% of the limit.
repair_design {*}[expr {$level eq "kangaroo_srf" ? {-slew_margin 40} : {}}] -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::route_options

# Setup and hold repair at both corners
# Every change is routed incrementally, and that route is kept for the detailed router: a fresh
# route moved the clock branches enough to take 6 ps from the fast corner's hold. Buffer removal
# stays off, since it took out the hold cells of the tree stage for a few ps of setup.
estimate_routed_parasitics
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# The top's setup repair is bounded in passes: with 1,056 failing endpoints it took 130 rounds to
# move the worst path from -524 to -493 ps (run kangaroo_srf-route-3).
# The top repairs here only the hold that fails, and its ECO stage mends hold to 25 ps on the routed
# database, since its fast-corner hold reads worse extracted than here (+10 ps here, -30 ps on 107
# endpoints routed, run kangaroo_srf-route-3). Repairing to 20 ps here, it fixed the real misses
# (-14.7 ps) in 20 passes, then went on for 2,720 more without moving its worst endpoint
# (+8.3 ps), and the incremental route after it stopped with a crash in the global router's end of
# incremental routing (run kangaroo_srf-route-14, 2 h 30 min into the stage).
if {$level eq "kangaroo_srf"} {
  repair_timing_open -setup -setup_margin 5 -repair_tns 100 -max_passes 400 -skip_buffer_removal -verbose
  repair_timing_open -hold -hold_margin 0 -skip_buffer_removal -verbose
} else {
  repair_timing_open -setup_margin 5 -hold_margin 10 -repair_tns 100 -skip_buffer_removal -verbose
}
global_route -start_incremental
detailed_placement
global_route -end_incremental {*}$::route_options
estimate_routed_parasitics

# Hold to the ECO's margins (flow/backend.tcl), so that the ECO has little left to do. At the top an
# incremental route after the input hold cells stopped in the crowded south channel (GRT-0232), so
# the top leaves its remaining hold to the ECO stage.
if {$level ne "kangaroo_srf"} {
  mend_hold $hold_margin {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental {*}$::route_options
    estimate_routed_parasitics
  }
  mend_hold $input_hold_margin {global_route -start_incremental} {
    detailed_placement
    global_route -end_incremental {*}$::route_options
    estimate_routed_parasitics
  } [all_inputs]
}
check_placement -verbose
global_connect_all
check_overflow

# Guides across a partition's SRAM row
# Where a block obstructs M6 the top has no horizontal track left for its detailed router, so a
# guide on any horizontal layer that runs there for more than 20 um ends as a short (run
# kangaroo_srf-route-4).
if {$level eq "kangaroo_srf"} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set blocked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
      error "[$inst getName] is placed $orient, which the row check does not mirror"
    }
    foreach obstruction [[$inst getMaster] getObstructions] {
      set layer [$obstruction getTechLayer]
      if {$layer eq "NULL" || [$layer getName] ne "M6"} {
        continue
      }
      if {$orient eq "R0"} {
        set x1 [expr {[$box xMin] + [$obstruction xMin]}]
        set x2 [expr {[$box xMin] + [$obstruction xMax]}]
      } else {
        set x1 [expr {[$box xMax] - [$obstruction xMax]}]
        set x2 [expr {[$box xMax] - [$obstruction xMin]}]
      }
      lappend blocked [list $x1 [expr {[$box yMin] + [$obstruction yMin]}] $x2 \
        [expr {[$box yMin] + [$obstruction yMax]}]]
    }
  }
  set crossing {}
  foreach net [[ord::get_db_block] getNets] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      foreach area $blocked {
        lassign $area x1 y1 x2 y2
        if {[[$guide getLayer] getDirection] eq "HORIZONTAL"
            && min([$box xMax], $x2) - max([$box xMin], $x1) > 20 * $dbu
            && [$box yMin] >= $y1 && [$box yMax] <= $y2} {
          lappend crossing [$net getName]
        }
      }
    }
  }
  set crossing [lsort -unique $crossing]
  report_value row_crossing_nets "[llength $crossing] [lrange $crossing 0 9]"
}

estimate_routed_parasitics
report_corner_timing
report_clock_tree
report_clock_slew
report_cells
report_paths groute 50
write_stage
