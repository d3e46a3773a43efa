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
# Sourced by flow/hold_shift.tcl at the top, with the shift constraints and the tree built.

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

# Rounds as in the top's tap balance (flow/kangaroo_srf/cts.tcl): each adds the buffers that the
# last round's gain per buffer predicts, less a fifth, so the tree approaches the mean from below.
set delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
lassign [$reg_mux getLocation] mux_x mux_y
set per_buffer 18e-12
set chain 0
set chain_nets {}
set chain_cells {}
estimate_parasitics -placement
lassign [test_clock_means $reg_mux] port_mean rest_mean count
report_value test_clock_before [format "register port %.1f ps (%d registers), rest %.1f ps" \
  [expr {$port_mean * 1e12}] $count [expr {$rest_mean * 1e12}]]
for {set round 0} {$round < 4} {incr round} {
  set add [expr {int(floor(0.8 * ($rest_mean - $port_mean) / $per_buffer))}]
  if {$add < 1} {
    break
  }
  set input [$test_input getNet]
  $test_input disconnect
  for {set index 0} {$index < $add} {incr index} {
    set number [expr {$chain + $index}]
    set name clock_test_delay_$number
    set inst [odb::dbInst_create $block $delay_master $name]
    $inst setLocation [expr {$mux_x - round($dbu * ($number % 20 + 1))}] \
      [expr {$mux_y + round($dbu * 0.27 * ($number / 20 + 1))}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set input [odb::dbNet_create $block ${name}_net]
    $input setSigType CLOCK
    [$inst findITerm Y] connect $input
    lappend chain_nets $input
    lappend chain_cells $name
  }
  $test_input connect $input
  incr chain $add
  estimate_parasitics -placement
  set before $port_mean
  lassign [test_clock_means $reg_mux] port_mean rest_mean count
  set gain [expr {($port_mean - $before) / $add}]
  if {$gain > 5e-12} {
    set per_buffer $gain
  }
  report_value test_clock_round_$round [format "%d delay buffers, register port %.1f ps, rest %.1f ps" \
    $chain [expr {$port_mean * 1e12}] [expr {$rest_mean * 1e12}]]
}
# The chain stays out of repair, as the tree does. Supplies go on first: global_connect skips a
# cell that is dont_touch.
global_connect
foreach name $chain_cells {
  set_dont_touch [get_cells $name]
}
foreach net $chain_nets {
  $net setDoNotTouch 1
}
estimate_parasitics -placement
report_value test_clock_delay_buffers $chain
