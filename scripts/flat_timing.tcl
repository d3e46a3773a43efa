# Flat setup and hold across the hierarchy, one mode at one corner

source [file join [file dirname [info script]] flat_load.tcl]

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

# Constraint coverage
# An endpoint left untimed in one mode (a chain head whose hold is cut in func, say) may be timed
# in another, so unconstrained endpoints and unclocked registers go to a list that make
# flat-timing judges over every mode. A port or pin that carries a clock (core_clk_out) is the
# clock's source, not a data endpoint, and is left out.
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints -multiple_clock -loops -generated_clocks
set log [sta::redirect_string_end]
set sources {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend sources [get_full_name $source]
  }
}
set findings [dict create]
set heading ""
foreach line [split $log \n] {
  if {[string trim $line] eq ""} continue
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    dict set findings $heading {}
  } elseif {$heading ne "" && [regexp {^\s+(\S.*)$} $line -> item]} {
    dict lappend findings $heading [string trim $item]
  } else {
    fail "unread line of check_setup: $line"
  }
}
set untimed {}
dict for {heading items} $findings {
  if {[regexp {unconstrained endpoints?\.$} $heading]} {
    set kind endpoint
  } elseif {[regexp {register/latch pins? with no clock\.$} $heading]} {
    set kind unclocked
  } else {
    fail "check_setup: $heading"
    foreach item [lrange $items 0 19] {
      puts "  $item"
    }
    continue
  }
  foreach item $items {
    if {$item in $sources} {
      puts "note: $item carries a clock and is no data endpoint"
    } else {
      lappend untimed "$kind $item"
    }
  }
}
set list_file [need_env FLAT_UNTIMED]
set out [open $list_file w]
puts -nonewline $out [join [lsort -unique $untimed] \n]
close $out
puts "untimed in this mode: [llength $untimed] endpoints and register clock pins, listed in $list_file"
foreach item [lrange $untimed 0 9] {
  puts "  $item"
}

# Slack
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]
set setup_failing [sta::endpoint_violation_count max]
set hold_failing [sta::endpoint_violation_count min]
puts [format "%-6s %10s %12s %9s" "" "WNS ps" "TNS ps" failing]
puts [format "%-6s %10.1f %12.1f %9d" setup $setup_wns $setup_tns $setup_failing]
puts [format "%-6s %10.1f %12.1f %9d" hold $hold_wns $hold_tns $hold_failing]
if {$setup_wns < 0 || $setup_failing > 0} {
  fail "setup misses at $setup_failing endpoints, worst [format %.1f $setup_wns] ps"
}
if {$hold_wns < 0 || $hold_failing > 0} {
  fail "hold misses at $hold_failing endpoints, worst [format %.1f $hold_wns] ps"
}

# PLL configuration
# The PLL view checks every bit of the bus against its reference pin. Each bit must have both
# checks there, with at least the specification's setup and hold, and a slack of at least zero.
set config_limits {setup 120.0 hold 60.0}
set config_pattern [need_env FLAT_PLL_CONFIG]
set config_pins [get_pins -quiet $config_pattern]
if {![llength $config_pins]} {
  fail "no pin matches $config_pattern, so the PLL configuration is not timed"
}
set config_rows {}
foreach {check limit} $config_limits {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set ends {}
  if {[llength $config_pins]} {
    set ends [find_timing_paths -to $config_pins -path_delay $side -group_path_count 1000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
  set checked [dict create]
  foreach end $ends {
    set pin [$end pin]
    set name [get_full_name $pin]
    set reference "[get_full_name [$pin instance]]/ref_clk"
    set clock_pin [get_full_name [[$end target_clk_path] pin]]
    set margin [expr {[$end margin] * 1e12}]
    if {$clock_pin ne $reference} {
      fail "$check of $name is checked at $clock_pin, not at $reference"
    } elseif {$margin < $limit - 0.05} {
      fail [format "%s of %s has a margin of %.1f ps, less than %.0f ps" $check $name $margin $limit]
    }
    dict set checked $name [list [expr {[$end slack] * 1e12}] $margin \
      [get_full_name [[[$end path] start_path] pin]]]
  }
  set missing {}
  foreach pin $config_pins {
    if {![dict exists $checked [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing]} {
    fail "[llength $missing] of [llength $config_pins] PLL configuration pins have no $check check, first: [lrange $missing 0 3]"
  }
  if {![dict size $checked]} continue
  set worst [lindex [lsort -real -index 1 [lmap {name entry} $checked {list $name {*}$entry}]] 0]
  lassign $worst name slack margin start
  lappend config_rows [format "%-6s %5d %10.1f %10.1f  %s from %s" $check [dict size $checked] $slack $margin $name $start]
  if {$slack < 0} {
    fail [format "PLL configuration %s misses by %.1f ps at %s" $check [expr {-$slack}] $name]
  }
}
puts [format "PLL configuration (%s) against its reference pin" $config_pattern]
puts [format "%-6s %5s %10s %10s  %s" check pins "slack ps" "margin ps" "worst pin"]
foreach row $config_rows {
  puts $row
}

# Worst slack by level
# An endpoint belongs to the top-level instance above it, or to the top for the top's own cells.
proc level_of {pin} {
  set inst [$pin instance]
  set top_inst [sta::top_instance]
  if {$inst eq $top_inst} {
    return $::top
  }
  while {[$inst parent] ne $top_inst} {
    set inst [$inst parent]
  }
  if {[$inst is_leaf]} {
    return $::top
  }
  return [get_full_name $inst]
}

set levels [dict create]
foreach pin [sta::endpoints] {
  set level [level_of $pin]
  if {![dict exists $levels $level]} {
    dict set levels $level [list 0 1e30 1e30]
  }
  lassign [dict get $levels $level] count setup hold
  set setup [expr {min($setup, [get_property $pin slack_max])}]
  set hold [expr {min($hold, [get_property $pin slack_min])}]
  dict set levels $level [list [incr count] $setup $hold]
}
puts [format "%-14s %9s %12s %12s" level endpoints "setup ps" "hold ps"]
foreach level [lsort [dict keys $levels]] {
  lassign [dict get $levels $level] count setup hold
  puts [format "%-14s %9d %12s %12s" $level $count \
    [expr {$setup > 1e29 ? "-" : [format %.1f $setup]}] [expr {$hold > 1e29 ? "-" : [format %.1f $hold]}]]
}

# Worst paths
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1
report_checks -path_delay min -fields {fanout cap slew} -digits 1

if {[llength $failures]} {
  puts "FLAT TIMING FAIL $top $mode $corner: [llength $failures] findings"
  exit 1
}
puts "FLAT TIMING PASS $top $mode $corner"
