# Test clock balance of the register port's tree, in scan shift
#
# In shift test_clk reaches the core's registers through the core clock mux, the trunk and the tap
# delays, about 700 ps after its pin at the slow corner, and the register port's through their own
# mux and a stock tree, about 200 ps after it. On the same clock those 500 ps became hold misses in
# shift (-546 ps before repair, 720 hold cells, run kangaroo_srf-cts-2), and the cells on the
# register target's data inputs cost the functional clock 650 ps of setup (-430 ps extracted, run
# kangaroo_srf-route-3). They also put the register port 518 ps early of the mean, against the
# port skew limit of 500 ps. A chain of delay buffers between test_clk and the register port mux's
# test input now brings that tree to the mean of the rest. In functional use test_mode holds the
# mux on reg_clk, so the chain is on no functional path.
#
# Sourced by flow/hold_shift.tcl at the top, with the shift constraints and the tree built, which
# balances on the placement estimate, and by the test clock stage
# (flow/kangaroo_srf/test_balance.tcl), which balances again on the global route after the taps'
# own balance there.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reg_mux [$block findInst u_reg_clock_mux.u_mux]
if {$reg_mux eq "NULL"} {
  error "no register port clock mux u_reg_clock_mux.u_mux"
}

# The mux input that test_clk reaches, through buffers only
proc reaches_port {net port} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set test_input ""
foreach iterm [$reg_mux getITerms] {
  if {[$iterm isInputSignal] && [reaches_port [$iterm getNet] test_clk]} {
    set test_input $iterm
  }
}
if {$test_input eq ""} {
  error "test_clk reaches no input of u_reg_clock_mux.u_mux through buffers"
}

# A register is in the register port's tree if its clock pin's net leads back to the mux
proc below_mux {iterm mux} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    if {$driver eq $mux} {
      return 1
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Mean slow-corner latency of clk_test at the register port's registers and at the rest
proc test_clock_means {mux} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  if {![dict exists $latencies clk_test]} {
    error "clk_test reaches no register"
  }
  set port {}
  set rest {}
  dict for {pin corners} [dict get $latencies clk_test] {
    set db_pin [sta::sta_to_db_pin $pin]
    if {$db_pin eq "NULL" || ![dict exists $corners slow]} {
      continue
    }
    if {[below_mux $db_pin $mux]} {
      lappend port [dict get $corners slow]
    } else {
      lappend rest [dict get $corners slow]
    }
  }
  if {![llength $port] || ![llength $rest]} {
    error "clk_test: [llength $port] registers below the register port mux and [llength $rest] elsewhere"
  }
  return [list [expr {[tcl::mathop::+ {*}$port] / [llength $port]}] \
            [expr {[tcl::mathop::+ {*}$rest] / [llength $rest]}] [llength $port]]
}

# The delay chain in front of the mux's test input, from test_clk's side to the mux
proc test_chain {mux_input} {
  set chain {}
  set net [$mux_input getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match clock_test_delay_* [$driver getName]]} {
      break
    }
    set chain [linsert $chain 0 $driver]
    set net [[$driver findITerm A] getNet]
  }
  return $chain
}

# Rounds as in the top's tap balance (flow/kangaroo_srf/cts.tcl): each round changes the chain by
# the buffers that the last round's gain per buffer predicts (18 ps at first). While the register
# port is early of the rest, a round adds that number less a fifth, so the tree approaches the
# mean from below; a port late of the rest loses the buffers nearest the mux. New buffers go
# between the chain's last buffer and the mux. `before` and `after` are the scripts around each
# round's edits: no global route on the placement estimate, an incremental one on the routed
# estimate, whose `after` also re-reads the parasitics.
proc balance_test_clock {mux mux_input before after {rounds 4}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  lassign [$mux getLocation] mux_x mux_y
  set per_buffer 18e-12
  set added 0
  set removed 0
  lassign [test_clock_means $mux] port_mean rest_mean count
  report_value test_clock_before [format "register port %.1f ps (%d registers), rest %.1f ps, %d delay buffers" \
    [expr {$port_mean * 1e12}] $count [expr {$rest_mean * 1e12}] [llength [test_chain $mux_input]]]
  for {set round 0} {$round < $rounds} {incr round} {
    set deficit [expr {($rest_mean - $port_mean) / $per_buffer}]
    set chain [test_chain $mux_input]
    if {$deficit > 0} {
      set change [expr {int(floor(0.8 * $deficit))}]
    } else {
      set change [expr {max(-int(ceil(-$deficit)), -[llength $chain])}]
    }
    if {$change == 0} {
      break
    }
    uplevel #0 $before
    set input [$mux_input getNet]
    set head [expr {[llength $chain] ? [[[lindex $chain 0] findITerm A] getNet] : $input}]
    set head_touch [$head isDoNotTouch]
    $head setDoNotTouch 0
    $input setDoNotTouch 0
    $mux_input disconnect
    if {$change < 0} {
      set keep [expr {[llength $chain] + $change}]
      set input [expr {$keep > 0 ? [[[lindex $chain [expr {$keep - 1}]] findITerm Y] getNet]
                                 : [[[lindex $chain 0] findITerm A] getNet]}]
      $input setDoNotTouch 0
      set outputs {}
      foreach inst [lrange $chain $keep end] {
        $inst setDoNotTouch 0
        set output [[$inst findITerm Y] getNet]
        $output setDoNotTouch 0
        lappend outputs $output
      }
      foreach inst [lrange $chain $keep end] {
        odb::dbInst_destroy $inst
      }
      foreach output $outputs {
        odb::dbNet_destroy $output
      }
      incr removed [expr {-$change}]
    } else {
      set count [llength $chain]
      for {set index 0} {$index < $change} {incr index} {
        set name clock_test_delay_[expr {$count + $index}]
        while {[$block findInst $name] ne "NULL"} {
          append name _
        }
        set inst [odb::dbInst_create $block $delay_master $name]
        set number [expr {$count + $index}]
        $inst setLocation [expr {$mux_x - round($dbu * ($number % 20 + 1))}] \
          [expr {$mux_y + round($dbu * 0.27 * ($number / 20 + 1))}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_net]
        $input setSigType CLOCK
        [$inst findITerm Y] connect $input
      }
      incr added $change
    }
    $mux_input connect $input
    # The chain stays out of repair, as the tree does. Supplies go on first: global_connect skips a
    # cell that is dont_touch.
    global_connect
    foreach inst [test_chain $mux_input] {
      $inst setDoNotTouch 1
      [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
    $head setDoNotTouch $head_touch
    uplevel #0 $after
    set before_mean $port_mean
    lassign [test_clock_means $mux] port_mean rest_mean count
    set gain [expr {($port_mean - $before_mean) / $change}]
    if {$gain > 5e-12} {
      set per_buffer $gain
    }
    report_value test_clock_round_$round [format "%d delay buffers, register port %.1f ps, rest %.1f ps" \
      [llength [test_chain $mux_input]] [expr {$port_mean * 1e12}] [expr {$rest_mean * 1e12}]]
  }
  report_value test_clock_delay_buffers [format "%d, %d added and %d removed" \
    [llength [test_chain $mux_input]] $added $removed]
}
