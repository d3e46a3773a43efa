# ECO on the routed database: slew and hold
# Extraction can take a few ps of hold from paths that the global route estimate passed, and the
# fanout trees' long nets can leave some slew over the limit. The slew misses get resized or new
# buffers from repair_design with the trees opened, the hold misses the kit's hold cells, and the
# design is routed again along its updated global route. A layout with no miss passes through
# unchanged.
#
# Every level routes every signal net again (below). Run kangaroo_srf-route-12 kept the top's
# unchanged wires, extracted in a session of its own: 42,097 of 50,786 nets kept their wires, but
# the router's 64 rounds took 3 hours at 8 threads, and beside the kept 0.16 um clock wires it left
# four clock nets open and 980 metal spacing faults on M6 and M7, which sign-off found and route-11's
# full route did not have.

source flow/backend.tcl
load_clocked_stage 0
set top [expr {$level eq "kangaroo_srf"}]

# Pins over their slew limit, from the timer's report
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return [lsort -unique $pins]
}

# Nets of failing setup paths whose wire takes more than min_wire ps, repaired for wire length
# with every other net held
proc repeat_long_wires {min_wire max_length} {
  set targets [dict create]
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                  -slack_max 0] {
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[llength $previous]} {
        lassign $previous previous_pin previous_arrival
        if {[get_property $previous_pin direction] eq "output" && [get_property $pin direction] eq "input"
            && $arrival - $previous_arrival > $min_wire} {
          set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
          dict set targets [$net getName] [format %.1f [expr {$arrival - $previous_arrival}]]
        }
      }
      set previous [list $pin $arrival]
    }
  }
  dict for {name delay} $targets {
    puts "long wire $name: $delay ps"
  }
  if {![dict size $targets]} {
    return 0
  }

  set block [ord::get_db_block]
  set held {}
  set opened {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $targets $name]} {
      if {[$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
        $net setDoNotTouch 0
        lappend opened $name
      }
    } elseif {![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $name
    }
  }
  repair_design -max_wire_length $max_length -verbose
  foreach name $held {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 0
    }
  }
  foreach name $opened {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
  return [dict size $targets]
}

# Each signal net's pins with their cells' masters and places, in a stable order
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

read_extracted $build_dir/eco.spef
read_constraints
report_corner_timing before_

# The top's margins
# The top mends hold to the margins of every level (flow/backend.tcl): 10 ps, inputs 15. In run
# kangaroo_srf-route-18 sign-off read the worst hold at FF 1.0 ps below the flow's final report
# (-24.0 against -23.0 ps) and flat timing 2.5 ps above it (-20.5 ps). Route-11's flat timing had
# read it 18 ps below the flow (-89.0 against -71 ps), for which the top mended hold to 25 ps;
# with that margin this stage put 4,509 hold cells into route-18, a tenth of its cells.
set slew_misses [sta::max_slew_violation_count]
set cap_misses [sta::max_capacitance_violation_count]
report_value before_slew_misses $slew_misses
report_value before_cap_misses $cap_misses

# The margins (flow/backend.tcl) are in the SDC's unit (ps).
set input_hold [get_property [lindex [find_timing_paths -path_delay min -from [all_inputs]] 0] slack]
report_value before_input_hold_ps [format %.1f $input_hold]
set hold_short [expr {[sta::worst_slack -min] < $hold_margin || $input_hold < $input_hold_margin}]
set setup_margin 10
set setup_short [expr {[sta::worst_slack -max] < $setup_margin}]

set repair [expr {$hold_short || $setup_short || $slew_misses > 0 || $cap_misses > 0}]
if {$repair} {
  set block [ord::get_db_block]
  set before [net_pins]
  remove_fillers
  global_route -start_incremental

  # Slew
  # The misses sit on the top level of a fanout tree, where one port buffer drives the tree's
  # first buffers across the block. repair_design left them, so the driver of each net with a
  # miss is swapped for the strongest buffer of its threshold. Any other driver takes the
  # strongest drive of its own cell: in srf_part-route-7 an SDFHx1 drove a scan input beside it
  # and an inverter 82 um away at 337 ps of slew.
  set upsized 0
  foreach pin [slew_violators] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      # The clock tree's cells are dont_touch (its slew is the tree's, listed apart).
      if {[$inst isDoNotTouch]} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx\w+_ASAP7_75t_(\w+)$} $master -> vt] && $master ne "BUFx24_ASAP7_75t_$vt"} {
        $inst swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_$vt]
        incr upsized
      } elseif {[regexp {^([A-Z0-9]+?)x(\d+)_ASAP7_75t_(\w+)$} $master -> family drive vt]} {
        foreach stronger {4 3 2} {
          set candidate [[ord::get_db] findMaster ${family}x${stronger}_ASAP7_75t_$vt]
          if {$stronger > $drive && $candidate ne "NULL"} {
            $inst swapMaster $candidate
            incr upsized
            break
          }
        }
      }
    }
  }
  report_value eco_upsized_drivers $upsized

  # Long wires of the top
  # Slew repair leaves a net alone while its far pin meets the limit, and such a net on a low
  # layer can still spend 300 ps in its wire: run kangaroo_srf-route-28's global route read 367 ps
  # from a BUFx24 to an AND2 220 um away, u_srf0's mem0_st_valid into the memory port's
  # st_push_q[0], at -222 ps. A failing path's wire of over 60 ps gets repeaters every 100 um.
  if {$top} {
    report_value eco_repeated_nets [repeat_long_wires 60 100]
  }

  # Setup, by resizing only
  # The reroute of the ECO itself moves setup by several ps: cs_switch came out of its detailed
  # route 7 ps short on 5 endpoints, and an input path of srf_part went from at least +6 ps before
  # the ECO to -0.11 ps in sign-off after it (run srf_part-route-5). So every endpoint under 10 ps
  # gets larger or faster cells.
  # The top's passes are bounded as at its global route (flow/groute.tcl).
  if {$setup_short} {
    repair_timing_open -setup -setup_margin $setup_margin -skip_buffering -skip_gate_cloning \
      -skip_buffer_removal -skip_pin_swap {*}[expr {$top ? {-max_passes 400} : {}}] -verbose
  }

  # Hold
  # The setup repair above can turn a hold cell into a plain buffer, and the hold that it takes
  # goes back here with the cells checked against their setup slack on this layout.
  unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
  mend_hold $hold_margin {} {} {} 1
  mend_hold $input_hold_margin {} {} [all_inputs] 1
  detailed_placement

  # Every signal net loses its wires and is routed again along the incremental global route.
  # With the untouched wires kept, the detailed router's first pass on cs_switch reported 851,895
  # violations against 3,842 in a full route, and an earlier try stopped in its connectivity
  # check, so the ECO costs a full detailed route.
  set after [net_pins]
  set changed 0
  dict for {name pins} $after {
    if {!([dict exists $before $name] && [dict get $before $name] eq $pins)} {
      incr changed
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  global_route -end_incremental {*}[expr {$level eq "kangaroo_srf" ? {-congestion_iterations 2 -allow_congestion} : {}}]
  report_value eco_changed_nets $changed
  report_value eco_rerouted_nets $rerouted

  # Route, fill, and the checks of the routed stage
  # The top's router stops after 15 rounds, as in its detailed route stage (flow/droute.tcl):
  # route-12's ECO router took 64 rounds and 3 hours to go from 24 markers to 6.
  set drc_file $build_dir/reports/eco.drc
  set rounds [expr {$top ? [list -droute_end_iter 14] : {}}]
  set_detailed_route_layers
  detailed_route -output_drc $drc_file -drc_report_iter_step 10 -verbose 1 {*}$rounds
  if {![design_is_routed]} {
    error "some nets are left unrouted after the ECO"
  }
  set markers 0
  if {[file exists $drc_file]} {
    set in [open $drc_file]
    set markers [regexp -all -line {^\s*violation type:} [read $in]]
    close $in
  }
  report_value drc_markers $markers
  filler_placement [fill_cells]
  check_placement -verbose
  global_connect_all
  set antennas [check_antennas -report_file $build_dir/reports/eco.antenna]
  report_value antenna_violations $antennas
  if {$antennas > 0} {
    error "$antennas antenna violations after the ECO"
  }

  # The database goes out ahead of extraction, which drops the router's patches (min-area and
  # the like); the timing after it is for the report only.
  report_cells
  write_stage
  read_extracted $build_dir/eco.spef
  report_corner_timing
  report_value input_hold_ps [format %.1f \
    [get_property [lindex [find_timing_paths -path_delay min -from [all_inputs]] 0] slack]]
  report_value slew_misses [sta::max_slew_violation_count]
  report_value cap_misses [sta::max_capacitance_violation_count]
} else {
  # The extraction above dropped the patches of this session's copy, so the routed input goes
  # out as it came.
  report_value eco_rerouted_nets 0
  report_cells
  file copy -force $::env(INPUT) $::env(OUTPUT)
}
