# Top clock balance on the global route
#
# The taps built and balanced at the tree stage on the placement estimate are balanced again on a
# first global route (flow/kangaroo_srf/taps.tcl): each delay chain loses or gains whole buffers
# until its registers meet one target, and the lockup latches move up their taps' subtrees (below).
# The stage keeps the other cells and their placement; the global route stage routes afresh. It is a stage of its own because the resizer refuses to start
# (EST-0104) once cells have been added or removed outside it after an estimate, and the global
# route stage repairs with it after its first route.

source flow/backend.tcl
source flow/kangaroo_srf/taps.tcl

# Lockup latches
# A scan lockup latch (DLLx1) opens on the clock's falling edge, which gains on the rising edge in
# every cell of the tree: 1.5 ps in each BUFx4f of a delay chain, so that behind a chain of 28 it
# comes 56 ps after the rising edge, and the lockup latches read up to 43 ps after the latest
# flip-flop (run kangaroo_srf-route-18). Each latch is moved up its tap's subtree to the net whose
# falling edge meets its tap's flip-flops' rising edge best, never later than where it was. The
# nets above a leaf are driven by the tap's and the tree's BUFx12f and BUFx16f, so the latch's one
# pin adds little to them. Late arrivals at SS, without the clock's own edge. On route-20's
# shift-stage database the 48 latches' falling edges went from 758.8 to 799.7 ps to 712.8 to
# 751.7 ps, beside the flip-flops' rising edges at 706.3 to 744.2 ps, on the global route's
# estimate.

# The drivers from a clock pin's net up to its tap, nearest first
proc tap_path {iterm} {
  set drivers {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend drivers $driver
    if {[string match clock_tap_* [$driver getName]]} {
      return $drivers
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return {}
    }
    set net [$input getNet]
  }
  return {}
}

proc edge_latency {pin edge} {
  set half [expr {[get_property [get_clocks clk_core] period] / 2.0}]
  set arrival [get_property [get_pins $pin] arrival_max_$edge]
  return [expr {$edge eq "fall" ? $arrival - $half : $arrival}]
}

# The flip-flops' mean rising-edge latency under each core tap, and the lockup latches with theirs
proc tap_registers {} {
  set flops [dict create]
  set latches {}
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set tap [clock_root_tap $clock_pin]
    if {$tap eq ""} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match DLL* $master]} {
      lappend latches [list $inst $tap]
    } elseif {[string match *DFF* $master] || [string match SDF* $master]} {
      dict lappend flops $tap [edge_latency [$inst getName]/CLK rise]
    }
  }
  set means [dict create]
  dict for {tap values} $flops {
    dict set means $tap [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return [list $means $latches]
}

proc report_lockup_edges {{prefix ""}} {
  lassign [tap_registers] means latches
  set falls [lmap entry $latches {edge_latency [[lindex $entry 0] getName]/CLK fall}]
  set rises {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {([string match *DFF* $master] || [string match SDF* $master]) && [$inst findITerm CLK] ne "NULL"
        && [clock_root_tap [$inst findITerm CLK]] ne ""} {
      lappend rises [edge_latency [$inst getName]/CLK rise]
    }
  }
  if {![llength $falls] || ![llength $rises]} {
    error "no lockup latch or flip-flop below the core taps"
  }
  report_value ${prefix}lockup_edges [format \
    "latches' falling edge %.1f to %.1f ps (%d), flip-flops' rising edge %.1f to %.1f ps (%d), late at SS" \
    [tcl::mathfunc::min {*}$falls] [tcl::mathfunc::max {*}$falls] [llength $falls] \
    [tcl::mathfunc::min {*}$rises] [tcl::mathfunc::max {*}$rises] [llength $rises]]
}

# Moves the latches in the block's netlist only; the caller routes and re-estimates. Returns the
# latches moved.
proc raise_lockup_clocks {} {
  lassign [tap_registers] means latches
  set moved 0
  foreach entry $latches {
    lassign $entry inst tap
    if {![dict exists $means $tap]} {
      continue
    }
    set target [dict get $means $tap]
    set clock_pin [$inst findITerm CLK]
    set path [tap_path $clock_pin]
    set now [edge_latency [$inst getName]/CLK fall]
    # The latch's own wire, taken as the same on every net of the path
    set wire [expr {$now - [edge_latency [[lindex $path 0] getName]/Y fall]}]
    set best [lindex $path 0]
    set best_error [expr {abs($now - $target)}]
    foreach driver [lrange $path 1 end] {
      set error [expr {abs([edge_latency [$driver getName]/Y fall] + $wire - $target)}]
      if {$error < $best_error} {
        set best $driver
        set best_error $error
      }
    }
    if {$best eq [lindex $path 0]} {
      continue
    }
    move_clock_pin $clock_pin $best
    dict set ::lockup_paths [$inst getName] [list $path [lsearch $path $best]]
    incr moved
  }
  return $moved
}

# A clock pin onto the net of `driver`
proc move_clock_pin {clock_pin driver} {
  set old [$clock_pin getNet]
  set new [[$driver findITerm Y] getNet]
  $old setDoNotTouch 0
  $new setDoNotTouch 0
  $clock_pin disconnect
  $clock_pin connect $new
  $old setDoNotTouch 1
  $new setDoNotTouch 1
}

# The moved latches whose clock pin's slew is over `limit` (s). A net high in the subtree can
# stand far from the latch: on the release run's balance stage scan_lockup_38_core on
# clock_drop_group1_1's net read 77.7 ps against the limit of 60 ps.
# A vertex's slew is read as the timer last left it, so the timing is brought up to date first:
# without that the check read the slews from before the latches moved, and found none of them
# slow (run kangaroo_srf-route-32's balance stage: 0 latches over 40 ps, while its end report read
# 89.4 ps and scan_lockup_7_core/CLK, on clock_drop_groupwest_1_1's net, read 109.3 ps on the
# placement estimate of its database).
proc slow_lockups {limit} {
  sta::worst_slack_cmd max
  set slow {}
  dict for {name entry} $::lockup_paths {
    lassign $entry path index
    if {$index < 1} {
      continue
    }
    set slew 0.0
    foreach transition {rise fall} {
      set slew [expr {max($slew, [[lindex [[get_pins $name/CLK] vertices] 0] slew $transition max])}]
    }
    if {$slew > $limit} {
      lappend slow $name
    }
  }
  return $slow
}

# Each latch named goes one net back down its path.
proc lower_lockups {names} {
  set block [ord::get_db_block]
  foreach name $names {
    lassign [dict get $::lockup_paths $name] path index
    incr index -1
    move_clock_pin [[$block findInst $name] findITerm CLK] [lindex $path $index]
    dict set ::lockup_paths $name [list $path $index]
  }
}
# Each latch named goes back to the net that it was on before it was raised.
proc lower_lockups_to_leaf {names} {
  set block [ord::get_db_block]
  foreach name $names {
    lassign [dict get $::lockup_paths $name] path index
    move_clock_pin [[$block findInst $name] findITerm CLK] [lindex $path 0]
    dict set ::lockup_paths $name [list $path 0]
  }
}
set ::lockup_paths [dict create]

load_clocked_stage

pin_access
set_top_route_options
global_route_report balance_first {*}$::first_route_options
estimate_routed_parasitics
report_clock_tree first_
report_corner_timing first_

balance_routed_taps BUFx4f_ASAP7_75t_SL estimate_routed_parasitics
report_port_skew balanced_

# The lockup latches, each on the net of its tap's subtree whose falling edge meets the tap's
# flip-flops (above)
report_lockup_edges before_raise_
global_route -start_incremental
report_value raised_lockup_latches [raise_lockup_clocks]
global_route -end_incremental {*}$::route_options
estimate_routed_parasitics
# Latches whose clock pin's slew is over 40 ps at SS go back down, one net a round, and those
# still over it after three rounds go back to their own leaf net. On route-20's shift-stage
# database one latch went back, and the worst clock pin's slew fell from 77.8 to 46.0 ps, with
# the latches' falling edges at 705.1 to 751.7 ps beside the flip-flops' 701.6 to 744.2 ps. With
# 50 ps and three rounds, after which a latch stayed where it was, sign-off of commit 5b3dd61,
# built from an empty folder, read scan_lockup_23_core/CLK at 62.3 ps at TT, routed, against 60.
set lockup_slew_limit 40e-12
for {set round 0} {$round < 4} {incr round} {
  set slow [slow_lockups $lockup_slew_limit]
  report_value slow_lockup_latches_$round [llength $slow]
  if {![llength $slow]} {
    break
  }
  global_route -start_incremental
  if {$round < 3} {
    lower_lockups $slow
  } else {
    lower_lockups_to_leaf $slow
  }
  global_route -end_incremental {*}$::route_options
  estimate_routed_parasitics
}
set slow [slow_lockups $lockup_slew_limit]
if {[llength $slow]} {
  error "lockup latches over [expr {$lockup_slew_limit * 1e12}] ps of clock slew after they went down: $slow"
}
report_lockup_edges

# The SDC again, so that the port budgets count from the balanced mean
read_constraints
estimate_routed_parasitics
check_placement -verbose
global_connect_all
report_clock_tree
report_clock_slew
report_port_skew
report_corner_timing
report_cells
report_paths balance 50
write_stage
