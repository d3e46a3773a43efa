# Top scan chains: the top's flops joined behind the partitions' chains
#
# Every scan port pair already carries a partition's chain. The top's own flops go behind those
# chains as tail segments, each opened by a lockup latch on the clock that launched the data, so
# every change of level or of clock tree is crossed half a cycle late. Each chain ends on a flop
# of the logic column, near the scan_out pins on the east edge.

source flow/setup.tcl
source flow/fanout.tcl
load_stage

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set latch_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_$primary_vt]

# Chains and the block pins that end them
# A port's net may pass placement buffers, so the driver is traced back through them.
proc chain_source {bterm} {
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return $driver
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set chains {}
foreach bterm [ports_in_bus scan_out] {
  set source [chain_source $bterm]
  if {$source eq ""} {
    error "[$bterm getName] is not driven by a partition's scan_out"
  }
  set box [$source getBBox]
  lappend chains [list $bterm [[$source getInst] getName] [[[$source getInst] getMaster] getName] \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains [lsort -integer -index 3 $chains]
report_value chains [llength $chains]

# The top's scan flops by clock
set core_net [[[$block findInst u_srf0] findITerm clk] getNet]
set reg_flops {}
set core_flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [get_pins [$inst getName]/CLK]
  set clocks [lsort -unique [get_full_name [get_property $clock_pin clocks]]]
  lassign [$inst getLocation] x y
  if {$clocks eq "clk_core"} {
    lappend core_flops [list $inst $x $y]
  } elseif {$clocks eq "clk_reg"} {
    lappend reg_flops [list $inst $x $y]
  } else {
    lappend unknown "[$inst getName] ($clocks)"
  }
}
if {[llength $unknown] > 0} {
  error "[llength $unknown] scan flops on no single scan clock: [lrange $unknown 0 4]"
}
if {[llength $reg_flops] > 0} {
  set reg_net [[[lindex $reg_flops 0 0] findITerm CLK] getNet]
}
report_value core_flops [llength $core_flops]
report_value reg_flops [llength $reg_flops]

# Chain ends
# The eastmost core flops, one a chain, end the chains next to the scan_out pins, so that the
# ports' functional-mode output paths stay short.
set core_flops [lsort -integer -index 1 $core_flops]
set enders [lrange $core_flops end-[expr {[llength $chains] - 1}] end]
set core_flops [lrange $core_flops 0 end-[llength $chains]]

# Tail segments
# The core flops are cut into one compact group a chain by halving the set along its longer side,
# and the groups, in west-to-east order of their centres, go to the chains in the order of their
# partition pins. Cut in west-to-east strips, the groups spanned both channels and the column,
# and functional timing, which reaches the scan inputs, met walks of 800 um between neighbours.
# The register-port flops go behind the switch's chains, the shortest of the partitions'.
set switch_chains [lsearch -all -index 2 $chains cs_switch]
if {[llength $reg_flops] > 0 && [llength $switch_chains] == 0} {
  error "no chain of cs_switch takes the register-port flops"
}
set reg_flops [lsort -integer -index 1 $reg_flops]
set per_reg [expr {int(ceil(double([llength $reg_flops]) / max(1, [llength $switch_chains])))}]
proc bisect {points parts} {
  if {$parts <= 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {int(round(double([llength $points]) * $first_parts / $parts))}]
  return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
            [bisect [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}
set core_groups [lsort -real -index 0 [lmap group [bisect $core_flops [llength $chains]] {
  list [expr {[tcl::mathop::+ {*}[lmap flop $group {lindex $flop 1}]] / double([llength $group])}] $group
}]]
set core_groups [lmap entry $core_groups {lindex $entry 1}]

set latches 0
proc add_latch {name clock_net data_net location} {
  global block latch_master latches
  set latch [odb::dbInst_create $block $latch_master $name]
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data_net
  set out [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $out
  incr latches
  return $out
}

# Flops {inst x y} in a nearest-neighbour walk from (x, y), so each SI wire is short
proc walk_from {flops x y} {
  set walk {}
  while {[llength $flops]} {
    set best 0
    set distance Inf
    set index 0
    foreach flop $flops {
      set here [expr {abs([lindex $flop 1] - $x) + abs([lindex $flop 2] - $y)}]
      if {$here < $distance} {
        set distance $here
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend walk $flop
    set flops [lreplace $flops $best $best]
    lassign [lrange $flop 1 2] x y
  }
  return $walk
}

proc join_flops {previous flops} {
  foreach flop $flops {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  return $previous
}

set reg_index 0
for {set index 0} {$index < [llength $chains]} {incr index} {
  lassign [lindex $chains $index] scan_out block_name block_master pin_x pin_y
  set group [lindex $core_groups $index]
  set group [walk_from $group $pin_x $pin_y]
  set ender [lindex $enders $index]
  set bit [regsub {.*\[(\d+)\]} [$scan_out getName] {\1}]

  # Partition chain out, through a latch on the core tree, into the core group
  # The partition's net keeps its wires but not the port's name, or the written netlist would
  # give the port two drivers.
  set previous [$scan_out getNet]
  $scan_out disconnect
  $previous rename scan_chain_${bit}_block
  # The latch opens on the falling edge, so its Q side has half a cycle in the functional mode and
  # it sits at the group's first flop. Its D side is a false path there (the functional SDC).
  set first [expr {[llength $group] > 0 ? [lindex $group 0] : $ender}]
  set previous [add_latch scan_lockup_${bit}_core $core_net $previous [lrange $first 1 2]]
  set previous [join_flops $previous $group]
  set length [llength $group]

  # Register-port flops behind the switch's chains, with a latch at each change of tree
  if {$index in $switch_chains && $reg_index < [llength $reg_flops]} {
    set regs [lrange $reg_flops $reg_index [expr {$reg_index + $per_reg - 1}]]
    incr reg_index [llength $regs]
    set regs [walk_from $regs {*}[lrange [lindex $group end] 1 2]]
    set previous [add_latch scan_lockup_${bit}_reg_in $core_net $previous [lrange [lindex $regs 0] 1 2]]
    set previous [join_flops $previous $regs]
    set previous [add_latch scan_lockup_${bit}_reg_out $reg_net $previous [lrange $ender 1 2]]
    incr length [llength $regs]
  }

  set previous [join_flops $previous [list $ender]]
  incr length
  $scan_out connect $previous
  report_value "chain_$bit" "$block_name and $length top flops"
}
if {$reg_index != [llength $reg_flops]} {
  error "[expr {[llength $reg_flops] - $reg_index}] register-port flops left off the chains"
}
report_value lockup_latches $latches

# The functional SDC's false path through the partitions' scan_out pins holds only while each pin
# reaches, through buffers, a lockup latch alone and each latch only scan inputs.
proc check_scan_join {net} {
  if {[llength [$net getBTerms]]} {
    error "[$net getName] still reaches a port"
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      check_scan_join [[$inst findITerm Y] getNet]
      continue
    }
    if {![string match scan_lockup_* [$inst getName]] || [[$load getMTerm] getName] ne "D"} {
      error "[$net getName] reaches [$inst getName]/[[$load getMTerm] getName]"
    }
    foreach next [[[$inst findITerm Q] getNet] getITerms] {
      if {![$next isOutputSignal] && [[$next getMTerm] getName] ne "SI"} {
        error "[$inst getName] reaches [[$next getInst] getName]/[[$next getMTerm] getName]"
      }
    }
  }
}
set joins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      check_scan_join [$iterm getNet]
      incr joins
    }
  }
}
report_value scan_joins_checked $joins

# High-fanout trees, scan_en among them; a tree's top level of more than four buffers gets a
# strong buffer of its own in front of it (flow/fanout.tcl).
build_fanout_trees BUFx4f_ASAP7_75t_$primary_vt 24 150 4

# test_mode
# It is held by case analysis in both modes, so no repair buffers it, and one port buffer drove
# its 11 loads across 942 um (0.95 ns of slew at SS, run kangaroo_srf-route-8). It gets a tree
# like scan_en's, cut by span, whose long nets get repeaters below.
set test_mode_net [[$block findBTerm test_mode] getNet]
lassign [build_fanout_tree $test_mode_net [[ord::get_db] findMaster BUFx4f_ASAP7_75t_$primary_vt] 4 \
  [expr {round(150 * $dbu)}]] levels buffers widest
report_value tree_test_mode [format "%d levels, %d buffers, widest net %.1f um" $levels $buffers \
  [expr {double($widest) / $dbu}]]

# A pin's position: a partition's pin where it lies, and any other cell's origin
proc pin_location {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] in $::partitions} {
    return [lrange [$iterm getAvgXY] 1 2]
  }
  return [$inst getLocation]
}

# Partition pins on the trees
# A partition's view limits the slew at its inputs to 28 ps, which a pin on a shared leaf net
# misses by far (277 ps at u_srf3/scan_en, run kangaroo_srf-route-9), so each such pin gets a
# strong buffer of its own beside it. Behind the pin, scan_en's own tree loads it with 12 to 26 fF.
set pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$primary_vt]
set pin_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $partitions} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || ![$net isDoNotTouch]} {
      continue
    }
    set tree 0
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match fanout_* [[$other getInst] getName]]} {
        set tree 1
      }
    }
    if {!$tree} {
      continue
    }
    set name "fanout_pin_$pin_buffers"
    set buffer [odb::dbInst_create $block $pin_master $name]
    $buffer setLocation {*}[pin_location $iterm]
    $buffer setPlacementStatus PLACED
    set branch [odb::dbNet_create $block ${name}_net]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $branch
    [$buffer findITerm A] connect $net
    $net setDoNotTouch 1
    [$buffer findITerm Y] connect $branch
    $branch setDoNotTouch 1
    incr pin_buffers
  }
}
report_value tree_pin_buffers $pin_buffers

# Repeaters on the trees' long nets
# A tree's top level spans the die here: the port buffer of scan_en drove its four top buffers
# across 690 um (2.2 ns of slew in sign-off, run kangaroo_srf-route-3), and the next level's nets
# spanned 300 um (0.34 to 0.43 ns). Each load of a tree net farther than max_length from its
# driver gets a chain of repeaters on the straight line to it, one every max_length, moved off the
# partitions to the nearer channel edge; the legalizer then takes them into the rows.
proc off_blocks {x y} {
  set margin [expr {round(1.0 * $::dbu)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
      set below [expr {$y - [$box yMin]}]
      set above [expr {[$box yMax] - $y}]
      set y [expr {$below < $above ? [$box yMin] - $margin : [$box yMax] + $margin}]
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2 * $margin)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2 * $margin)}]
  return [list $x $y]
}

# The nets in open_nets get repeaters too, and stay open to later repair with their chains.
proc add_tree_repeaters {master_name max_length {open_nets {}}} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set limit [expr {round($max_length * $::dbu)}]
  set added 0
  set new_nets {}
  set nets $open_nets
  foreach net [$block getNets] {
    if {![$net isDoNotTouch] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[string match fanout_* [[$iterm getInst] getName]] && $net ni $nets} {
        lappend nets $net
        break
      }
    }
  }
  foreach net $nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      lassign [pin_location $driver] x0 y0
    } else {
      set bterms [$net getBTerms]
      if {[llength $bterms] != 1} {
        continue
      }
      set box [[lindex $bterms 0] getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Nets are opened for the edit and closed again after it.
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [pin_location $iterm] x1 y1
      set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
      set count [expr {int(ceil(double($distance) / $limit)) - 1}]
      if {$count < 1} {
        continue
      }
      $iterm disconnect
      set input $net
      for {set index 1} {$index <= $count} {incr index} {
        set fraction [expr {double($index) / ($count + 1)}]
        lassign [off_blocks [expr {round($x0 + ($x1 - $x0) * $fraction)}] \
                   [expr {round($y0 + ($y1 - $y0) * $fraction)}]] x y
        set name "repeater_[$net getId]_${added}"
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        set input [odb::dbNet_create $block ${name}_net]
        [$inst findITerm Y] connect $input
        if {$net ni $open_nets} {
          lappend new_nets $input
        }
        incr added
      }
      $iterm connect $input
    }
    $net setDoNotTouch [expr {$net ni $open_nets}]
  }
  foreach net $new_nets {
    $net setDoNotTouch 1
  }
  report_value tree_repeaters "$added at most [format %.0f $max_length] um apart"
}

# Release stages
# The stages stand where their branches part, some hundreds of um apart, and repair buffered the
# root's net as one line that ran 450 um south to u_reset_south and back north to u_reset_north,
# which then missed recovery by 9.5 ps (run kangaroo_srf-route-8). That line was laid by the
# placer's timing repair, so those buffers go, and each stage's far loads get chains of their own
# from it. The nets stay open, since repair_timing stops (ODB-0372) where a dont_touch net feeds
# the reset terms of the logic.
# Buffers behind a net, taken out with their loads moved onto the net
proc unbuffer {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {[llength [$output getBTerms]]} {
      continue
    }
    incr removed [unbuffer $output]
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $net
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

set release_nets {}
set release_unbuffered 0
foreach inst [$block getInsts] {
  if {![regexp {^(u_reset_|g_reset_)} [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set net [[$inst findITerm QN] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [regexp {^(INV|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  if {![$net isDoNotTouch]} {
    incr release_unbuffered [unbuffer $net]
    lappend release_nets $net
  }
}
report_value release_nets "[llength $release_nets], $release_unbuffered placement buffers taken out"

add_tree_repeaters BUFx12f_ASAP7_75t_$primary_vt 120 $release_nets

# The repair stage puts a buffer at the test_mode pin, which needs its net open.
$test_mode_net setDoNotTouch 0

estimate_parasitics -placement
report_timing_summary
report_cells
report_paths stitch 50
write_stage
