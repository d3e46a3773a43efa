# The top's clock taps: their arrivals, and their balance on the global route
#
# Sourced by the tree stage (flow/kangaroo_srf/cts.tcl), which builds the taps and balances them
# on the placement estimate, and by the balance stage (flow/kangaroo_srf/balance.tcl), which
# balances them again on a global route.

# A partition's registers follow its clock pin by the mean insertion of its own tree, taken from
# its final report.
proc partition_insertion {master} {
  set report $::env(BUILD)/$master/reports/final.rpt
  if {![file exists $report]} {
    error "no final report of $master for its clock insertion"
  }
  set in [open $report]
  set text [read $in]
  close $in
  if {![regexp {insertion_clk_core_slow_ps\s+mean\s+([\d.]+)} $text -> mean]} {
    error "no slow-corner insertion in $report"
  }
  return [expr {$mean * 1e-12}]
}

# The tap buffer above a clock pin, found by walking the tree up
proc clock_root_tap {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match clock_tap_* [$driver getName]]} {
      return [$driver getName]
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers on the core ports' paths
# The tree stage gives them taps of their own: sign-off holds each of them within 44.4 ps of the
# mean of the top's registers at every corner. They are found by walking the logic from each
# port, forward from inputs and back from outputs, to the first register.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc port_registers {} {
  set found [dict create]
  set seen [dict create]
  set front {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp {^(cl|seq_|mem_)} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
      lappend front [list [$bterm getNet] [$bterm getIoType]]
    }
  }
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net direction
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        set forward [expr {$direction eq "INPUT" && [$iterm isInputSignal]}]
        set backward [expr {$direction eq "OUTPUT" && [$iterm isOutputSignal]}]
        if {!$forward && !$backward} {
          continue
        }
        if {[is_register $inst]} {
          dict set found [$inst getName] 1
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} {
            continue
          }
          if {($forward && [$other isOutputSignal]) || ($backward && [$other isInputSignal])} {
            lappend next [list [$other getNet] $direction]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# The top's registers' latencies at each loaded corner, as the port budgets take them, and the
# names of those on the core ports' paths
proc register_latencies {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} {
    error "no clk_core arrival at any register"
  }
  return [dict get $latencies clk_core]
}

proc instance_of {pin} {
  set db_pin [sta::sta_to_db_pin $pin]
  return [expr {$db_pin eq "NULL" ? "" : [[$db_pin getInst] getName]}]
}

# Each loaded corner's mean over the top's registers, and the port registers furthest from it
proc report_port_skew {{prefix ""}} {
  set pins [register_latencies]
  set ports [port_registers]
  foreach corner $::corners {
    set values {}
    dict for {pin times} $pins {
      lappend values [dict get $times $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set offsets {}
    dict for {pin times} $pins {
      set name [instance_of $pin]
      if {[dict exists $ports $name]} {
        lappend offsets [list [expr {[dict get $times $corner] - $mean}] $name]
      }
    }
    if {![llength $offsets]} {
      error "no port register among the clocked registers"
    }
    set over 0
    foreach entry $offsets {
      if {abs([lindex $entry 0]) > 44.4e-12} {
        incr over
      }
    }
    set ranked [lsort -real -decreasing -index 0 [lmap entry $offsets \
      {list [expr {abs([lindex $entry 0])}] {*}$entry}]]
    lassign [lindex $ranked 0] size offset name
    report_value ${prefix}port_skew_${corner}_ps [format \
      "%+.1f at %s from the mean %.1f, %d of %d port registers over 44.4" \
      [expr {$offset * 1e12}] $name [expr {$mean * 1e12}] $over [llength $offsets]]
  }
}

# Balance on the global route
# The tree stage balances the taps on the placement estimate, which takes every clock net as a
# Steiner tree at the trunk's extracted figures. Routed, the nets take other shapes: on route-16's
# global route, with the trunk priced as extracted (flow/backend.tcl), the taps' register means
# spread from 679.0 to 760.4 ps against the tree stage's 679.9 to 694.1 ps. The latest were the
# west end's register groups on clock_branch_4, whose routed net brought their delay chains' first
# buffers 74 ps after the branch. Here each tap's delay chain is lengthened or shortened by whole
# buffers until its registers meet one target: the earliest arrival that every tap can reach by
# shortening its chain.

# The delay chain in front of a tap, from its input to the tap
proc tap_chain {tap} {
  set chain {}
  set net [[$tap findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_delay_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# The delay chains' delay at the fast corner over their delay at the slow corner
proc chain_corner_ratio {} {
  set slow 0.0
  set fast 0.0
  foreach tap [[ord::get_db_block] getInsts] {
    if {![string match clock_tap_* [$tap getName]]} {
      continue
    }
    set chain [tap_chain $tap]
    if {![llength $chain]} {
      continue
    }
    set times {}
    foreach pin [list [[lindex $chain 0] getName]/A [$tap getName]/A] {
      set vertex [lindex [[sta::find_pin $pin] vertices] 0]
      lappend times [dict get [::clock_arrival::at_vertex $vertex rise] clk_core]
    }
    lassign $times first last
    set slow [expr {$slow + [dict get $last slow] - [dict get $first slow]}]
    set fast [expr {$fast + [dict get $last fast] - [dict get $first fast]}]
  }
  if {$slow <= 0.0} {
    error "no delay chain to measure"
  }
  return [expr {$fast / $slow}]
}

# Every tap's arrival at the slow corner: its registers' mean, or for a partition's tap the pin's
# arrival and the partition's own insertion, or for the core_clk_out port's tap the arrival at the
# port's buffer.
# A tap of port registers is balanced at both corners. Its chain moves its registers by d at the
# slow corner and by r d at the fast, r being the chains' ratio; the wire above it does not scale
# so. Taken at the slow corner alone, a tap whose registers meet the mean M_s there misses the
# fast mean M_f by u = (a_f - M_f) - r (a_s - M_s), which no chain removes. Such a tap counts as
# arriving at a_s + u / (1 + r), so that the balance leaves it u / (1 + r) off the mean at each
# corner, on opposite sides, in place of u at the fast corner.
proc routed_tap_arrivals {} {
  set block [ord::get_db_block]
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_core]} {
    error "no clk_core arrival at any register"
  }
  if {![info exists ::tap_of_pin]} {
    set ::tap_of_pin [dict create]
    dict for {pin times} [dict get $latencies clk_core] {
      set db_pin [sta::sta_to_db_pin $pin]
      if {$db_pin ne "NULL"} {
        dict set ::tap_of_pin $pin [clock_root_tap $db_pin]
      }
    }
  }
  set sums [dict create]
  set fast_sums [dict create]
  set slow_all {}
  set fast_all {}
  dict for {pin times} [dict get $latencies clk_core] {
    lappend slow_all [dict get $times slow]
    lappend fast_all [dict get $times fast]
    if {[dict exists $::tap_of_pin $pin] && [dict get $::tap_of_pin $pin] ne ""} {
      dict lappend sums [dict get $::tap_of_pin $pin] [dict get $times slow]
      dict lappend fast_sums [dict get $::tap_of_pin $pin] [dict get $times fast]
    }
  }
  set slow_mean [expr {[tcl::mathop::+ {*}$slow_all] / [llength $slow_all]}]
  set fast_mean [expr {[tcl::mathop::+ {*}$fast_all] / [llength $fast_all]}]
  set ratio [chain_corner_ratio]
  set arrivals [dict create]
  foreach tap [$block getInsts] {
    set name [$tap getName]
    if {![string match clock_tap_* $name]} {
      continue
    }
    set loads {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [[[$first getInst] getMaster] isBlock]} {
      set part [$first getInst]
      set vertex [lindex [[sta::find_pin [$part getName]/[[$first getMTerm] getName]] vertices] 0]
      dict set arrivals $name [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow] \
        + [partition_insertion [[$part getMaster] getName]]}]
    } elseif {$name eq "clock_tap_forward"} {
      set drop [$block findInst clock_drop_forward]
      if {$drop eq "NULL"} {
        error "no clock_drop_forward below clock_tap_forward"
      }
      set port_buffer ""
      foreach iterm [[[$drop findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          set port_buffer [$iterm getInst]
        }
      }
      set vertex [lindex [[sta::find_pin [$port_buffer getName]/Y] vertices] 0]
      dict set arrivals $name [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
    } elseif {[dict exists $sums $name]} {
      set values [dict get $sums $name]
      set arrival [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      if {[string match clock_tap_group*port_* $name]} {
        set values [dict get $fast_sums $name]
        set fast [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set mismatch [expr {($fast - $fast_mean) - $ratio * ($arrival - $slow_mean)}]
        set arrival [expr {$arrival + $mismatch / (1.0 + $ratio)}]
      }
      dict set arrivals $name $arrival
    } else {
      error "no register measured below tap $name"
    }
  }
  return $arrivals
}

# Rounds of balance. Each round sets every tap's chain to the length that its measured delay per
# buffer predicts (13 ps at first, a little under a BUFx4f's 13.3 to 15.2 ps on route-16's
# chains, so that a chain is not cut short of the target), then legalizes the buffers, routes the
# changed nets and measures again. `estimate` is the script that re-reads the parasitics.
proc balance_routed_taps {delay_buffer estimate {rounds 3}} {
  set block [ord::get_db_block]
  set per_buffer [dict create]
  set arrivals [routed_tap_arrivals]
  for {set round 0} {$round < $rounds} {incr round} {
    set chains [dict create]
    set floor -Inf
    dict for {name arrival} $arrivals {
      set chain [tap_chain [$block findInst $name]]
      dict set chains $name $chain
      set step [expr {[dict exists $per_buffer $name] ? [dict get $per_buffer $name] : 13e-12}]
      set floor [expr {max($floor, $arrival - [llength $chain] * $step)}]
    }
    set target $floor
    set added 0
    set removed 0
    set changes [dict create]
    global_route -start_incremental
    dict for {name arrival} $arrivals {
      set step [expr {[dict exists $per_buffer $name] ? [dict get $per_buffer $name] : 13e-12}]
      set change [expr {int(round(($target - $arrival) / $step))}]
      set chain [dict get $chains $name]
      set change [expr {max($change, -[llength $chain])}]
      if {$change == 0} {
        continue
      }
      dict set changes $name [list $arrival $change]
      set tap [$block findInst $name]
      set tap_input [$tap findITerm A]
      set net [$tap_input getNet]
      $tap setDoNotTouch 0
      $net setDoNotTouch 0
      if {$change < 0} {
        # The buffers nearest the tap go, and the tap takes the net in front of them.
        set keep [expr {[llength $chain] + $change}]
        set input [expr {$keep > 0 ? [[[lindex $chain [expr {$keep - 1}]] findITerm Y] getNet]
                                   : [[[lindex $chain 0] findITerm A] getNet]}]
        $input setDoNotTouch 0
        $tap_input disconnect
        set outputs {}
        foreach inst [lrange $chain $keep end] {
          set output [[$inst findITerm Y] getNet]
          $inst setDoNotTouch 0
          $output setDoNotTouch 0
          lappend outputs $output
        }
        foreach inst [lrange $chain $keep end] {
          odb::dbInst_destroy $inst
        }
        foreach output $outputs {
          odb::dbNet_destroy $output
        }
        $tap_input connect $input
        $input setDoNotTouch 1
        incr removed [expr {-$change}]
      } else {
        # New buffers go between the chain's last buffer and the tap, beside the tap.
        lassign [$tap getLocation] x y
        $tap_input disconnect
        set input $net
        set count [llength $chain]
        set short [string range $name [string length clock_tap_] end]
        for {set index 0} {$index < $change} {incr index} {
          set buffer_name clock_delay_${short}_routed${round}_$index
          set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_buffer] $buffer_name]
          set output [odb::dbNet_create $block ${buffer_name}_net]
          $output setSigType CLOCK
          [$buffer findITerm A] connect $input
          [$buffer findITerm Y] connect $output
          $buffer setLocation [expr {$x - 1000 * ($count % 20 + 1)}] [expr {$y + 270 * ($count / 20 + 1)}]
          $buffer setPlacementStatus PLACED
          set input $output
          incr count
        }
        $tap_input connect $input
        incr added $change
      }
      $tap setDoNotTouch 1
    }
    global_connect
    # The core_clk_out port's tap is one of these chains, so the generated clock's source paths
    # went through the removed buffers: the timer searches them afresh.
    puts "taps changed in round $round: [dict keys $changes]"
    sta::arrivals_invalid
    detailed_placement
    global_route -end_incremental {*}$::route_options
    foreach inst [$block getInsts] {
      if {[string match clock_delay_* [$inst getName]]} {
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            [$iterm getNet] setDoNotTouch 1
          }
        }
      }
    }
    uplevel #0 $estimate
    set arrivals [routed_tap_arrivals]
    dict for {name step} $changes {
      lassign $step before change
      set gain [expr {([dict get $arrivals $name] - $before) / $change}]
      if {$gain > 5e-12} {
        dict set per_buffer $name $gain
      }
    }
    set values [dict values $arrivals]
    report_value balance_routed_round_$round [format \
      "target %.1f ps, %d buffers added, %d removed, taps %.1f to %.1f ps" [expr {$target * 1e12}] \
      $added $removed [expr {[tcl::mathfunc::min {*}$values] * 1e12}] \
      [expr {[tcl::mathfunc::max {*}$values] * 1e12}]]
    if {$added == 0 && $removed == 0} {
      break
    }
  }
}
