# Session setup of the stages after detailed placement

source flow/setup.tcl
source flow/block_lef.tcl

# The platform's clock wire of 51 ohm/um averages every layer, so the estimate takes the tree's
# own layers. A partition routes up to M6 but leaves the M6 below its SRAM row to the top
# (flow/block_lef.tcl), so its tree stays on M4 and M5.
set clock_layers {M4 M5}
set top_signal_layer M6
if {$level eq "kangaroo_srf"} {
  set clock_layers {M6 M7}
  set top_signal_layer M7
}

# Options of every global route in a stage, set by the stages that need them
set route_options {}

# The top's global routes (flow/groute.tcl, flow/kangaroo_srf/balance.tcl)
# The clock subtrees' wide rules go at the top, where the router began its extra rounds again each
# time that it took one of them off during the repairs' incremental routes; only the trunk keeps
# its 0.16 um width. The top's incremental routes take two extra rounds, three minutes each on a
# loaded machine: without the option one goes back to 50 rounds, and one of them after the
# electrical repair had not ended after 15 minutes. Its critical nets take the low-resistance
# layers, which moved the worst slow-corner path from -564 to -499 ps and the fast corner's from
# -338 to -64 ps on the same tree.
# The first route takes ten extra rounds. After two, 18 nets between buffers in neighbouring
# vertical channels still ran straight across a partition, 291 gcells of overflow for each SRF
# partition crossed (6,408 in all), and such a net ends as shorts on the partition's pins: one of
# them held 49 of route-10's 65 markers. After ten none crosses a partition, and 596 overflows are
# left, all in the north channel (run kangaroo_srf-route-11).
proc set_top_route_options {} {
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL" && [$rule getName] ne "clock_trunk"} {
      $net setNonDefaultRule NULL
    }
  }
  set ::route_options {-congestion_iterations 2 -allow_congestion -resistance_aware \
                       -critical_nets_percentage 10}
  set ::first_route_options [lreplace $::route_options 1 1 10]
}

# Every stage after the tree reads the SDC with the tree built, so the port budgets count from
# the registers' mean clock arrival. The SDC comes after the parasitics, as in sign-off, since the
# budgets count from the register nearest the mean when it is read. Read with no parasitics, it
# picked a register 6 ps after the extracted mean in cs_switch (run cs_switch-route-5), and every
# input's hold read 6 ps better than in sign-off. A routed stage passes 0, then reads its extracted
# parasitics and the SDC itself.
proc load_clocked_stage {{constraints 1}} {
  set ::clock_tree_built 1
  read_db $::env(INPUT)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  set_parasitics
  if {$::level ne "kangaroo_srf"} {
    reserve_top_m6
  }
  # The top prices its clock nets as its tree stage does, so that the SDC's budgets count from
  # the arrivals that the tree was balanced to.
  if {$::level eq "kangaroo_srf"} {
    set_wire_rc -clock -resistance $::trunk_resistance -capacitance $::trunk_capacitance
  } else {
    set_wire_rc -clock -layers $::clock_layers
  }
  set_level_routing_layers [lindex $::clock_layers 0]-[lindex $::clock_layers end]
  if {$constraints} {
    estimate_parasitics -placement
    read_constraints
  }
}

# Slack by corner
# A prefix tells apart the reports of one session before and after a repair.
proc report_corner_timing {{prefix ""}} {
  foreach corner $::corners {
    report_value ${prefix}setup_wns_${corner}_ns [ns [sta::worst_slack -max -corner $corner]]
    report_value ${prefix}setup_tns_${corner}_ns [ns [sta::total_negative_slack -max -corner $corner]]
    report_value ${prefix}hold_wns_${corner}_ns [ns [sta::worst_slack -min -corner $corner]]
    report_value ${prefix}hold_tns_${corner}_ns [ns [sta::total_negative_slack -min -corner $corner]]
  }
  report_value ${prefix}setup_failing [sta::endpoint_violation_count max]
  report_value ${prefix}hold_failing [sta::endpoint_violation_count min]
}

# Clock insertion and skew
# Each register's latency is the midpoint of its early and late arrival, as the port budgets
# take it. Macros are listed apart, since they hang on their own branch.
proc report_clock_tree {{prefix ""}} {
  set macros [::clock_arrival::macros]
  dict for {clock pins} [::clock_arrival::latencies] {
    set registers [dict create]
    set blocks [dict create]
    dict for {pin corners} $pins {
      set is_macro [expr {[[[$pin instance] cell] name] in $macros}]
      dict for {corner seconds} $corners {
        set ps [expr {$seconds * 1e12}]
        if {$is_macro} {
          dict lappend blocks $corner $ps
        } else {
          dict lappend registers $corner $ps
        }
      }
    }
    dict for {corner values} $registers {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      report_value ${prefix}insertion_${clock}_${corner}_ps \
        [format "mean %.1f min %.1f max %.1f (%d registers)" $mean $low $high [llength $values]]
      report_value ${prefix}skew_${clock}_${corner}_ps [format %.1f [expr {$high - $low}]]
      if {[dict exists $blocks $corner]} {
        set macro_values [dict get $blocks $corner]
        report_value ${prefix}macro_clock_${clock}_${corner}_ps [format "min %.1f max %.1f (%d pins)" \
          [tcl::mathfunc::min {*}$macro_values] [tcl::mathfunc::max {*}$macro_values] [llength $macro_values]]
      }
    }
  }
}

# Clock pin slew, worst over the loaded corners
# Sign-off holds it to 60 ps at the typical corner, which the slow corner bounds.
proc report_clock_slew {{prefix ""}} {
  set worst 0.0
  foreach pin [sta::all_registers -clock_pins] {
    foreach transition {rise fall} {
      set worst [expr {max($worst, [[lindex [$pin vertices] 0] slew $transition max])}]
    }
  }
  report_value ${prefix}clock_pin_slew_ps [format %.1f [expr {$worst * 1e12}]]
}

# Parasitics on the global route, with the trunk priced as extracted
# The global router's estimate divides a layer's resistance by the ratio of a rule's width to the
# layer's, so it priced the top's 0.16 um trunk at 2.4 ohm/um and 0.176 fF/um, where the kit's
# extraction reads 15 ohm/um and 0.155 fF/um. On that estimate the taps at the trunk's west end
# read up to 150 ps earlier than at the tree stage, the register arrivals spread from 518.7 to
# 732.7 ps, and the stage repaired setup and hold against that tree (run kangaroo_srf-route-16).
# Route-11's taps read 18 ps earlier to 136 ps later extracted than on its global route, the
# later the further west. The estimate is therefore made twice, once with M6 and M7 priced so
# that a trunk wire reads the extracted figures and once as usual, and the trunk's nets of the
# first replace theirs in the second. The whole estimate is read back, since reading a SPEF
# drops every net that it does not hold.
proc estimate_routed_parasitics {} {
  global level
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule clock_trunk]
  if {$level ne "kangaroo_srf" || $rule eq "NULL"} {
    estimate_parasitics -global_routing
    return
  }
  set nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq $rule} {
      lappend nets [$net getName]
    }
  }
  if {![llength $nets]} {
    error "no net takes the clock_trunk rule"
  }
  foreach name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} {
      error "clock_trunk rule has no width on $name"
    }
    set ratio [expr {double([$layer_rule getWidth]) / [$layer getWidth]}]
    set_layer_rc -layer $name -resistance [expr {$::trunk_resistance * $ratio}] \
      -capacitance $::trunk_capacitance
  }
  set trunk [file join $::env(BUILD) $level trunk_estimate]
  set usual [file join $::env(BUILD) $level usual_estimate]
  file delete {*}[glob -nocomplain ${trunk}_*.spef ${usual}_*.spef]
  estimate_parasitics -global_routing -spef_file $trunk.spef
  set_parasitics
  estimate_parasitics -global_routing -spef_file $usual.spef
  foreach corner $::corners {
    set texts {}
    foreach base [list $trunk $usual] {
      set file ${base}_$corner.spef
      if {![file exists $file]} {
        error "the estimate wrote no $file"
      }
      set in [open $file]
      lappend texts [read $in]
      close $in
    }
    lassign $texts trunk_text usual_text
    set pieces {}
    foreach name $nets {
      set spans {}
      foreach text $texts {
        set from [string first "\n*D_NET $name " $text]
        set to [string first "\n*END" $text $from]
        if {$from < 0 || $to < 0} {
          error "an estimate of $corner has no parasitics for $name"
        }
        lappend spans [list $from [expr {$to + 5}]]
      }
      lassign [lindex $spans 0] from to
      lappend pieces [concat [lindex $spans 1] [list [string range $trunk_text $from [expr {$to - 1}]]]]
    }
    set out [open ${usual}_${corner}_trunk.spef w]
    set at 0
    foreach piece [lsort -integer -index 0 $pieces] {
      lassign $piece from to text
      puts -nonewline $out [string range $usual_text $at [expr {$from - 1}]]
      puts -nonewline $out $text
      set at $to
    }
    puts -nonewline $out [string range $usual_text $at end]
    close $out
    read_spef -corner $corner ${usual}_${corner}_trunk.spef
  }
}

# Timing repair with the fanout trees open
# The trees of the wide data nets (flow/fanout.tcl) are dont_touch, which keeps hold buffers off
# every load behind them, the -40 ps input paths among them, and makes repair_timing stop with
# ODB-0373 when a move reconnects one of their pins. They are opened for the repair and closed
# again after.
proc repair_timing_open {args} {
  set opened {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isDoNotTouch] && [$net getSigType] ne "CLOCK"} {
      $net setDoNotTouch 0
      lappend opened [$net getName]
    }
  }
  repair_timing {*}$args
  set block [ord::get_db_block]
  foreach name $opened {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
    }
  }
}

# Hold margins at the fast corner, in ps
# Hold is fixed last by the ECO on the extracted layout. Its own extraction reads hold within
# 0.1 ps of sign-off's, and its reroute moved input hold by -3.4 to +2.7 ps (cs_switch-route-5),
# which 10 ps covers. Inputs keep 5 ps more, since flat timing reads a partition's input hold 4 to
# 6 ps worse than the partition alone. Global route repairs to the same margins.
set hold_margin 10
set input_hold_margin 15

# Hold fixes that the repair leaves
# repair_timing skips a hold miss whose driver also feeds a setup miss (RSZ-0064), which leaves
# some -40 ps input paths short (rst_n into a reset term, for one). Such a path gets one of the
# kit's hold cells a round, on its own in front of the input pin nearest the start whose setup
# slack takes a cell's slow-corner delay with 15 ps to spare. A cell near the start serves every
# endpoint behind it: placed nearest the endpoint, the 3,072 expansion-buffer entries behind the
# 256 ex_data inputs of cs_switch took a cell each. Pins on a fanout tree's nets are passed over,
# since those nets are dont_touch and the insertion fails there. The SLVT HB1 costs less setup for
# its delay, so it stands in where the RVT one does not fit: the switch inputs of srf_part have
# about 45 ps of setup slack at SS, and went without a cell at 3.7 ps short. Before and after are
# scripts that open and close a round (parasitics, incremental route). From limits the paths to
# those from some pins, and trim checks each round's cells (below).

# Hold cells with their fast and slow delay in ps
# The delays are medians over the hold cells of the routed switch partition (run
# cs_switch-route-7), the early delay at FF and the late one at SS, both derated. The Liberty
# figures at 1 fF on the rising edge understate the slow delay by 7 to 23 ps a cell, so a cell
# that seemed to fit took more setup than it had: on lane4_cw_data[19] of cs_switch an HB4 priced
# at 85 ps took 107 ps on the falling edge and left the input 16.5 ps short. The SLVT BUFx2
# measured the same as the SLVT HB1 at both corners, so it is not listed.
set hold_cells {
  HB1xp67_ASAP7_75t_R {16 42} HB1xp67_ASAP7_75t_SL {11 27} HB2xp67_ASAP7_75t_R {19 57}
  HB3xp67_ASAP7_75t_R {27 81} HB4xp67_ASAP7_75t_R {35 108}
}

# The first cell of the table that covers the deficit and that the setup slack allows, or else
# the allowed cell with the most delay at FF
proc hold_cell {deficit setup} {
  set chosen ""
  set chosen_fast 0
  dict for {cell delays} $::hold_cells {
    lassign $delays fast slow
    if {$slow + 15 > $setup} {
      continue
    }
    if {$fast >= $deficit} {
      return $cell
    }
    if {$fast > $chosen_fast} {
      set chosen $cell
      set chosen_fast $fast
    }
  }
  return $chosen
}

# New hold cells that leave their path too little setup
# Each round's cells are checked by the timer once the round is closed, since a median can be
# short for one cell and a cell also slows the one after it. A cell whose output keeps less than
# 15 ps of setup slack steps down the table by slow delay. The smallest cell stays and is
# counted, since taking a buffer out again inside an incremental route can stop it (GRT-0703).
# Only the ECO trims: on estimated parasitics a changed cell leaves the estimate invalid, and
# the next round's insertion stops with EST-0104.
proc trim_hold_cells {cells} {
  set ladder [lmap step [lsort -real -decreasing -index 1 [lmap {cell delays} $::hold_cells {
    list $cell [lindex $delays 1]
  }]] {lindex $step 0}]
  set stepped 0
  set short 0
  foreach name $cells {
    set inst [get_cells $name]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    set moved 0
    while {[get_property $output slack_max] < 15} {
      set next [expr {[lsearch $ladder [get_property $inst ref_name]] + 1}]
      if {$next == 0 || $next >= [llength $ladder]} {
        incr short
        break
      }
      replace_cell $inst [lindex [get_lib_cells */[lindex $ladder $next]] 0]
      set moved 1
    }
    incr stepped $moved
  }
  return [list $stepped $short]
}

proc mend_hold {margin before after {from {}} {trim 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set added 0
  set stepped 0
  set short 0
  for {set round 0} {$round < 8} {incr round} {
    # Path objects die at the next timing update, so their figures are taken first.
    set misses {}
    set scope [expr {[llength $from] ? [list -from $from] : {}}]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                    -slack_max $margin {*}$scope] {
      set inputs {}
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] eq "input" && [string first / [get_full_name $pin]] >= 0} {
          lappend inputs [get_full_name $pin]
        }
      }
      lappend misses [list [get_property $path slack] $inputs]
    }
    set fixes [dict create]
    foreach miss $misses {
      lassign $miss slack inputs
      set deficit [expr {$margin - $slack}]
      foreach name $inputs {
        if {[dict exists $fixes $name]} {
          break
        }
        if {[[[sta::sta_to_db_pin [get_pins $name]] getNet] isDoNotTouch]} {
          continue
        }
        set cell [hold_cell $deficit [get_property [get_pins $name] slack_max]]
        if {$cell ne ""} {
          dict set fixes $name $cell
          break
        }
      }
    }
    if {![dict size $fixes]} {
      break
    }
    eval $before
    set inserted {}
    dict for {name cell} $fixes {
      set pin [get_pins $name]
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
      insert_buffer -buffer_cell [lindex [get_lib_cells */$cell] 0] -load_pins $pin \
        -buffer_name mend_hold -net_name mend_hold_net \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
      lappend inserted [get_full_name [get_cells -of_objects $driver]]
      incr added
    }
    eval $after
    if {$trim} {
      lassign [trim_hold_cells $inserted] round_stepped round_short
      incr stepped $round_stepped
      incr short $round_short
    }
  }
  report_value mended_hold_cells $added
  if {$trim} {
    report_value mended_hold_stepped $stepped
    report_value mended_hold_short $short
  }
}

# Overflow of the current global route, by layer, from an empty incremental round, which
# prints the router's congestion table. A partition fails on any overflow, so its detailed router
# never starts on a congested layout. The top keeps an overflow of a few thousand gcell edges in
# the south channel and on the partitions' M6 pins, which its detailed router is left to settle;
# its markers are then the measure (runs/top-3.rst).
proc check_overflow {} {
  utl::teeStringBegin
  global_route -start_incremental
  global_route -end_incremental -verbose {*}$::route_options
  set log [utl::teeStringEnd]
  set total ""
  foreach line [split $log \n] {
    if {[regexp {^\s*(M\d+|Total)\s+\d+\s+\d+\s+([\d.]+)%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $line \
           -> layer usage overflow]} {
      report_value overflow_$layer "$overflow (usage $usage%)"
      if {$layer eq "Total"} {
        set total $overflow
      }
    }
  }
  if {$total eq ""} {
    error "no congestion table in the incremental global route"
  }
  if {$total > 0 && $::level ne "kangaroo_srf"} {
    error "global route overflow of $total"
  }
}

# Fill cells of every threshold, since a gap takes the implant of its neighbours
proc fill_cells {} {
  set cells {}
  foreach vt $::vt_tags {
    foreach name {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${name}_ASAP7_75t_$vt
    }
  }
  return $cells
}

# Extracted parasitics of the routed layout, read at every corner
proc read_extracted {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner $::corners {
    read_spef -corner $corner $spef
  }
}

proc global_connect_all {} {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr unconnected
      }
    }
  }
  if {$unconnected > 0} {
    error "$unconnected supply pins are on no net after global_connect"
  }
}
