# Clock insertion from the root pin and skew over every register of the flat design

source [file join [file dirname [info script]] flat_load.tcl]

# Insertion and skew limits of the specification, judged at the slow corner
set insertion_limit 595.0
set skew_limit 100.0
set judged [expr {$corner eq "slow"}]

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# The clock created on the root pin
set root_name [need_env CLOCK_ROOT]
set clock ""
foreach candidate [all_clocks] {
  foreach source [$candidate sources] {
    if {[get_full_name $source] eq $root_name} {
      set clock $candidate
    }
  }
}
if {$clock eq ""} {
  puts "FAIL no clock of the SDC is created on $root_name"
  exit 1
}
set clock_name [get_name $clock]
if {![$clock is_propagated]} {
  puts "FAIL $clock_name is not propagated"
  exit 1
}

# Arrivals
sta::worst_slack -max

# The edge at which a register's clock pin acts, from its clock-to-output or enable arc. A pin
# whose arcs lead to another clock pin belongs to a clock gate or divider, which is no sink.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active gate
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Early and late latency of a clock at a pin, in ps from the clock's edge at its source
proc latency {pin edge {clock_name ""}} {
  if {$clock_name eq ""} {
    set clock_name $::clock_name
  }
  set clock [sta::find_clock $clock_name]
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\d+ \S+ [\^v](?:min|max) (\S+) ([\^v]) \(clock (prop|ideal)\)} $tag -> name mark kind]} {
        puts "FAIL unread arrival tag at [get_full_name $pin]: $tag"
        exit 1
      }
      if {$name ne $clock_name} continue
      if {$kind ne "prop"} {
        puts "FAIL $clock_name reaches [get_full_name $pin] as an ideal clock"
        exit 1
      }
      set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
      dict lappend times $side [expr {([$path arrival] - [$clock time $source_edge]) * 1e12}]
    }
    $paths finish
  }
  if {![dict exists $times min] || ![dict exists $times max]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[dict get $times min]] [tcl::mathfunc::max {*}[dict get $times max]]]
}

proc level_of {pin} {
  set inst [$pin instance]
  set top_inst [sta::top_instance]
  while {[$inst parent] ne $top_inst} {
    set inst [$inst parent]
  }
  return [expr {[$inst is_leaf] ? $::top : [get_full_name $inst]}]
}

# Sinks
# A register's latency is the midpoint of its early and late arrival, which leaves out the
# derates. SRAM clock pins are sinks for insertion and are listed apart from the registers.
set registers {}
set register_of [dict create]
set memories {}
set gates 0
set unreached {}
foreach pin [all_registers -clock_pins -clock $clock_name] {
  set edge [active_edge $pin]
  if {$edge eq "gate"} {
    incr gates
    continue
  }
  if {$edge eq ""} {
    lappend unreached [get_full_name $pin]
    continue
  }
  set times [latency $pin $edge]
  if {![llength $times]} {
    lappend unreached [get_full_name $pin]
    continue
  }
  lassign $times early late
  set entry [list [expr {($early + $late) / 2}] $late [get_full_name $pin] [level_of $pin]]
  if {[get_property [[$pin instance] liberty_cell] is_memory]} {
    lappend memories $entry
  } else {
    lappend registers $entry
    dict set register_of [get_full_name [$pin instance]] $entry
  }
}
if {[llength $unreached]} {
  fail "[llength $unreached] clock pins have no arrival of $clock_name at their active edge, first: [lrange $unreached 0 4]"
}
if {![llength $registers]} {
  puts "FAIL $clock_name reaches no register"
  exit 1
}

proc summary {entries} {
  set values [lmap entry $entries {lindex $entry 0}]
  set lates [lmap entry $entries {lindex $entry 1}]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%7d %8.1f %8.1f %8.1f %8.1f" [llength $values] $mean [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values] [tcl::mathfunc::max {*}$lates]]
}

puts "clock $clock_name from $root_name, mode $mode, corner $corner"
puts [format "%-14s %7s %8s %8s %8s %8s" sinks count "mean ps" "min ps" "max ps" "late ps"]
puts [format "%-14s %s" registers [summary $registers]]
set by_level [dict create]
foreach entry $registers {
  dict lappend by_level [lindex $entry 3] $entry
}
foreach level [lsort [dict keys $by_level]] {
  puts [format "  %-12s %s" $level [summary [dict get $by_level $level]]]
}
if {[llength $memories]} {
  puts [format "%-14s %s" SRAMs [summary $memories]]
}
puts "clock gates and dividers among the register pins, left out: $gates"

set ordered [lsort -real -index 0 $registers]
set earliest [lindex $ordered 0]
set latest [lindex $ordered end]
set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
set sinks [lsort -real -index 0 [concat $registers $memories]]
set last [lindex $sinks end]
set insertion [lindex $last 0]
puts [format "earliest register %.1f ps %s" [lindex $earliest 0] [lindex $earliest 2]]
puts [format "latest register   %.1f ps %s" [lindex $latest 0] [lindex $latest 2]]
puts [format "insertion %.1f ps at %s (limit %.0f ps)" $insertion [lindex $last 2] $insertion_limit]
puts [format "skew %.1f ps over %d registers (limit %.0f ps)" $skew [llength $registers] $skew_limit]

# Root load, for information
# Sign-off holds the PLL output to its view's max_capacitance, so it is not judged here.
set root_pin [get_pins -quiet $root_name]
if {[llength $root_pin]} {
  set net [$root_pin net]
  set wire [expr {[$net wire_capacitance [sta::cmd_scene] max] * 1e15}]
  set pins [expr {[$net pin_capacitance [sta::cmd_scene] max] * 1e15}]
  puts [format "root net %s: pins %.2f fF, wire %.2f fF, total %.2f fF" [get_full_name $net] $pins $wire [expr {$pins + $wire}]]
}

# Forwarded clock
# The outside clocks its side of the synchronous ports from the forwarded clock, and their budgets
# count from the port registers' clock, so the forwarded edge must leave the port at the port
# registers' mean insertion. It is held to 5% of the period from that mean, the window in which
# sign-off holds the port registers themselves, at both corners.
set forwarded_name [need_env CLOCK_FORWARDED]
set forwarded_port [[sta::top_instance] find_pin $forwarded_name]
if {$forwarded_port eq "NULL" || $forwarded_port eq ""} {
  puts "FAIL no port $forwarded_name"
  exit 1
}
set forwarded ""
foreach candidate [all_clocks] {
  if {[$candidate is_generated] && [get_full_name [$candidate sources]] eq $forwarded_name} {
    set forwarded $candidate
  }
}
if {$forwarded eq ""} {
  puts "FAIL no generated clock of the SDC is created on $forwarded_name"
  exit 1
}
set forwarded_times [latency $forwarded_port rise [get_name $forwarded]]
if {![llength $forwarded_times]} {
  puts "FAIL $clock_name does not reach $forwarded_name"
  exit 1
}
set forwarded_at [expr {([lindex $forwarded_times 0] + [lindex $forwarded_times 1]) / 2}]

# Port registers: those that capture from an input or launch to an output of the ports timed
# to the forwarded clock
set port_patterns [need_env CLOCK_PORTS]
set port_inputs [get_ports -quiet -filter "direction == input" $port_patterns]
set port_outputs [get_ports -quiet -filter "direction == output" $port_patterns]
set port_pins {}
if {[llength $port_inputs]} {
  lappend port_pins {*}[get_fanout -from $port_inputs -endpoints_only -flat]
}
if {[llength $port_outputs]} {
  lappend port_pins {*}[get_fanin -to $port_outputs -startpoints_only -flat]
}
set port_registers [dict create]
foreach pin $port_pins {
  set name [get_full_name [$pin instance]]
  if {[dict exists $register_of $name]} {
    dict set port_registers $name [dict get $register_of $name]
  }
}
if {![dict size $port_registers]} {
  puts "FAIL no register of $clock_name captures or launches at a port of $port_patterns"
  exit 1
}
set port_entries [dict values $port_registers]
set port_times [lmap entry $port_entries {lindex $entry 0}]
set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
set register_times [lmap entry $registers {lindex $entry 0}]
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set period [expr {[$clock period] * 1e12}]
set phase_limit [expr {0.05 * $period}]
set phase [expr {$forwarded_at - $port_mean}]
puts [format "port registers: %d on the %d ports %s" [llength $port_entries] \
  [expr {[llength $port_inputs] + [llength $port_outputs]}] $port_patterns]
puts [format "%-14s %7s %8s %8s %8s %8s" sinks count "mean ps" "min ps" "max ps" "late ps"]
puts [format "%-14s %s" "port registers" [summary $port_entries]]
set port_levels [dict create]
foreach entry $port_entries {
  dict lappend port_levels [lindex $entry 3] $entry
}
foreach level [lsort [dict keys $port_levels]] {
  puts [format "  %-12s %s" $level [summary [dict get $port_levels $level]]]
}
puts [format "%s at its port: %.1f ps (early %.1f, late %.1f), %+.1f ps from the mean of every register" \
  [get_name $forwarded] $forwarded_at {*}$forwarded_times [expr {$forwarded_at - $register_mean}]]
puts [format "phase of %s to the port registers: %+.1f ps from their mean, %+.1f from the earliest, %+.1f from the latest (limit +-%.1f ps)" \
  [get_name $forwarded] $phase [expr {$forwarded_at - [tcl::mathfunc::min {*}$port_times]}] \
  [expr {$forwarded_at - [tcl::mathfunc::max {*}$port_times]}] $phase_limit]
if {abs($phase) > $phase_limit} {
  fail [format "%s leaves its port %+.1f ps from the port registers' mean, beyond +-%.1f ps" \
    [get_name $forwarded] $phase $phase_limit]
}

if {$judged} {
  if {$insertion > $insertion_limit} {
    fail [format "insertion %.1f ps at %s is over %.0f ps" $insertion [lindex $last 2] $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew %.1f ps is over %.0f ps" $skew $skew_limit]
  }
} else {
  puts "insertion and skew limits are judged at the slow corner; these figures are for information"
}

if {[llength $failures]} {
  puts "CLOCK TREE FAIL $top $mode $corner: [llength $failures] findings"
  exit 1
}
puts "CLOCK TREE PASS $top $mode $corner"
