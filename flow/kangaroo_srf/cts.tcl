# Top clock tree: the PLL path, a buffered trunk along the north channel, a tap for each
# partition and for each group of the top's registers, and delay at the taps that balances every
# register of the flat design to the latest one

source flow/backend.tcl
source flow/kangaroo_srf/taps.tcl
load_stage

# Clock wires as extracted
# The balance takes the trunk's extracted figures for every clock net, since the long nets set the
# arrivals. The kit's extraction prices a 0.16 um wire at the resistance of the 0.032 um one: the
# trunk nets of run kangaroo_srf-route-11, 0.16 um wide on M6, read 14.5 to 15.3 ohm/um and 0.146
# to 0.159 fF/um (trunk_0, 3 and 4 against their routed length). Route-11's balance took 3.0
# ohm/um and 0.23 fF/um, a wire 3.4 times faster than extracted, and its partitions' registers
# spread from u_srf3's 577.0 ps mean to u_srf0's 645.9 ps at the trunk's far end.
set_wire_rc -clock -resistance $trunk_resistance -capacitance $trunk_capacitance

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set clock_cells {}

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

proc place_clock_cell {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
}

# A buffer at (x, y) in DBU driving a new net of its name with _net added. A net named like an
# instance makes its SPEF nodes read as that instance's pins.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  place_clock_cell $inst $x $y
  return $output
}

# PLL path
# The PLL's own buffer keeps its pin load to one small input. The test mux and the lock gate
# follow at the top of the logic column, sized up and in SLVT: as the synthesized RVT cells they
# took 80 and 57 ps of the trunk's budget.
set pll [$block findInst u_pll]
set pll_pin [[$pll findITerm clk_out] getBBox]
set path_x [expr {[$pll_pin xMin] - [um 1.0]}]
set path_y [expr {[$pll_pin yMin] - [um 9.5]}]
foreach {name master} {u_pll_clock_buffer.u_buffer BUFx4f_ASAP7_75t_SL
                       u_core_clock_mux.u_mux AO22x2_ASAP7_75t_SL
                       u_core_clock_gate.u_icg ICGx4_ASAP7_75t_SL} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no clock path cell $name"
  }
  $inst setDoNotTouch 0
  $inst swapMaster [[ord::get_db] findMaster $master]
  place_clock_cell $inst $path_x $path_y
  set path_y [expr {$path_y - [um 1.08]}]
}
set gate [$block findInst u_core_clock_gate.u_icg]
set root_net [[$gate findITerm GCLK] getNet]

# Sinks
# The core_clk_out port stays on the gate's output. Every other sink leaves the net.
set partitions {}
set registers {}
set forward ""
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  lassign [$iterm getAvgXY] found x y
  set output [$inst findITerm Y]
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list $x $y $iterm]
  } elseif {$output ne "NULL" && [$output getNet] ne "NULL"
            && [lsearch [lmap bterm [[$output getNet] getBTerms] {$bterm getName}] core_clk_out] >= 0} {
    set forward [list $x $y $iterm]
  } else {
    lappend registers [list $x $y $iterm]
  }
  $iterm disconnect
}
report_value clock_sinks "[llength $partitions] partitions, [llength $registers] registers and latches"

# Trunk
# The lock gate stands at the top of the logic column, east of the partitions. A feed line takes
# its clock west along the north channel, two rows above the trunk, to the middle of the
# partitions' span, where the trunk parts into an east and a west express line. Feed and lines
# have a BUFx24 about every 130 um. A line's nets carry only the next node, the partitions' taps
# and one branch buffer a segment, which drives the register taps of that segment from its
# middle. With every tap on the line itself (run kangaroo_srf-route-4) each node drove 11 to 24
# loads, a stage took 60 ps and u_srf0's pin was reached at 463 ps.
# Fed from its east end, as up to commit 5b3dd61, the trunk's wire set the taps apart by up to
# six segments, and the near taps' delay chains, which are cells, matched that wire at SS alone:
# the wire does not speed up with the cells at TT and FF. Sign-off of commit 5b3dd61, built from
# an empty folder, read the sequencer's register at the west end, u_reset_ready, 49.3 ps after
# the registers' mean at TT and 67.8 ps at FF, against 44.4 ps. Fed in the middle, no tap is
# more than three segments of trunk from the split, so the wire that the chains stand for
# halves.
set north_y [expr {([[[$block findInst u_srf0] getBBox] yMax] + [$core yMax]) / 2}]
set east_x [expr {[[[$block findInst u_srf3] getBBox] xMax] + [um 2.0]}]
# The west line reaches the westmost register. Ended at u_srf0's clock pin (x 110 um), it left the
# registers west of that pin, the sequencer's among them, on the last branch 160 um east of
# them, and their taps, at 663 to 676 ps, set the tree's target above u_srf0's 635 ps (run
# kangaroo_srf-route-31).
set west_x [tcl::mathfunc::min {*}[lmap point [concat $partitions $registers] {lindex $point 0}]]
set mid_x [expr {round(($east_x + $west_x) / 2.0)}]
set segments [expr {int(ceil(double($east_x - $mid_x) / [um 130.0]))}]
set step [expr {double($east_x - $mid_x) / $segments}]
set trunk_buffer BUFx24_ASAP7_75t_SL

# Feed, from the gate to the split
lassign [[$gate findITerm GCLK] getAvgXY] found gate_x gate_y
if {$gate_x <= $mid_x} {
  error "the lock gate stands west of the trunk's middle"
}
set feed_segments [expr {int(ceil(double($gate_x - $mid_x) / [um 130.0]))}]
set feed_step [expr {double($gate_x - $mid_x) / $feed_segments}]
set trunk_nets [list $root_net]
set input $root_net
for {set index 1} {$index < $feed_segments} {incr index} {
  set input [add_clock_buffer clock_feed_$index $trunk_buffer \
    [expr {round($gate_x - $index * $feed_step)}] [expr {$north_y + [um 2.16]}] $input]
  lappend trunk_nets $input
}
set split_net [add_clock_buffer clock_trunk_0 $trunk_buffer $mid_x $north_y $input]

# Express lines. Node k of a side stands k steps from the split (node 0 is the split); its net
# spans segment k + 1 and drives node k + 1 and that segment's branch buffer, at its middle. The
# last node's net runs to the line's end.
set nodes [dict create]
foreach side {east west} sign {1 -1} {
  set input $split_net
  set line {}
  for {set index 0} {$index < $segments} {incr index} {
    set x [expr {round($mid_x + $sign * $index * $step)}]
    if {$index > 0} {
      set input [add_clock_buffer clock_trunk_${side}_$index $trunk_buffer $x $north_y $input]
    }
    set branch [add_clock_buffer clock_branch_${side}_$index $trunk_buffer \
      [expr {round($mid_x + $sign * ($index + 0.5) * $step)}] [expr {$north_y + [um 1.08]}] $input]
    lappend line [list $x $input $branch]
    lappend trunk_nets $input $branch
  }
  dict set nodes $side $line
}

# The trunk's nets are 0.16 um wide on M6 and M7 at 0.072 um spacing. The kit allows only odd
# multiples of the 0.032 um minimum (DRC M6.W.3 and M7.W.3), and its LEF only 0.032, 0.16 and
# wider, so the double width of runs kangaroo_srf-route-9 and -10 (0.064 um) would fail DRC.
# Extracted, the width gains no resistance (above) but the spacing takes the capacitance from the
# default wire's 0.176 fF/um to about 0.155.
create_ndr -name clock_trunk -width {M6 0.16 M7 0.16} -spacing {M6 0.072 M7 0.072}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach layer {M6 M7} {
  set rule [$trunk_rule getLayerRule [[ord::get_db_tech] findLayer $layer]]
  if {$rule eq "NULL" || [$rule getWidth] != [um 0.16] || [$rule getSpacing] != [um 0.072]} {
    error "clock_trunk rule on $layer is not 0.16 um wide at 0.072 um spacing"
  }
}
foreach net [lsort -unique $trunk_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
report_value trunk [format "%d feed buffers %.1f um apart, split at %.1f um, %d nodes and %d branches a side %.1f um apart" \
  [expr {$feed_segments - 1}] [expr {$feed_step / $dbu}] [expr {$mid_x / double($dbu)}] \
  [expr {$segments - 1}] $segments [expr {$step / $dbu}]]

# The side of the split that holds x, and the segment of that side's line
proc trunk_side {x} {
  return [expr {$x >= $::mid_x ? "east" : "west"}]
}

proc trunk_segment {x} {
  set index [expr {int(floor(abs($x - $::mid_x) / $::step))}]
  return [expr {min(max($index, 0), $::segments - 1)}]
}

# The express net whose segment holds x, and that segment's branch
proc trunk_net_at {x} {
  return [lindex [dict get $::nodes [trunk_side $x]] [trunk_segment $x] 1]
}

proc branch_net_at {x} {
  return [lindex [dict get $::nodes [trunk_side $x]] [trunk_segment $x] 2]
}

# Partition taps
# Each clock pin gets a buffer in the north channel straight above it, on the express line. The
# 6 um net from the tap to the pin keeps the default rule: at 0.16 um the detailed router left the
# taps of u_srf2 and u_srf3 as shorts on the partitions' VSS straps below their north edges (run
# kangaroo_srf-route-11).
set taps {}
foreach point $partitions {
  lassign $point x y iterm
  set name [[$iterm getInst] getName]
  set output [add_clock_buffer clock_tap_$name BUFx12f_ASAP7_75t_SL $x $north_y [trunk_net_at $x]]
  $iterm connect $output
  dict set taps $name [list partition [$block findInst clock_tap_$name]]
}

# Register taps
# The top's registers are grouped by the trunk segment nearest them, and each group is cut in
# halves across its longer side until it spans at most 150 um and holds at most 400 registers, so
# that no stock subtree spreads far. Small groups are cut too: seven registers over 200 um behind
# one buffer had 140 ps of clock slew (run kangaroo_srf-route-8). Each group gets a tap buffer on the trunk above its centroid
# and, if its centroid lies more than 30 um below the trunk, a second buffer there.
proc split_group {points} {
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= 400 && $width + $height <= [um 150.0] || [llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
            [split_group [lrange $sorted $half end]]]
}

# Registers on the core ports' paths are grouped apart, so that their taps are balanced on their
# own (port_registers in flow/kangaroo_srf/taps.tcl).
set port_registers [port_registers]
report_value port_registers [dict size $port_registers]

set segment_groups [dict create]
foreach point $registers {
  set x [lindex $point 0]
  set kind [expr {[dict exists $port_registers [[[lindex $point 2] getInst] getName]] ? "port" : ""}]
  dict lappend segment_groups [trunk_side $x]_[trunk_segment $x]$kind $point
}

# A group in the column has its centroid east of the trunk's end, under the PLL ring, where no
# cell may stand: the legalizer had stacked five such taps and their delay chains in the channel's
# corner beside the ring, the top's worst VDD drop (2.7%, run kangaroo_srf-route-3). Such taps
# now stand on the trunk 4 um apart westward from its end.
set column_taps 0
proc add_group_tap {name points input_net tap_y {tap_x ""}} {
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  if {$tap_x eq ""} {
    set tap_x $x
  }
  if {$x > $::east_x && $tap_y == $::north_y} {
    set tap_x [expr {$::east_x - [um 4.0] * $::column_taps}]
    incr ::column_taps
  }
  set output [add_clock_buffer clock_tap_$name BUFx12f_ASAP7_75t_SL $tap_x $tap_y $input_net]
  assign_ndr -ndr clock_trunk -net [$output getName]
  if {abs($y - $tap_y) > [um 30.0]} {
    set output [add_clock_buffer clock_drop_$name BUFx12f_ASAP7_75t_SL $x $y $output]
  }
  foreach point $points {
    [lindex $point 2] connect $output
  }
  dict set ::taps $name [list group [[ord::get_db_block] findInst clock_tap_$name]]
  report_value "group_$name" [format "%d registers at %.0f, %.0f um" [llength $points] \
    [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  return [$output getName]
}

set group_nets {}
dict for {index points} $segment_groups {
  set part 0
  foreach group [split_group $points] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 0}]] / [llength $group]}]
    lappend group_nets [add_group_tap group${index}_$part $group [branch_net_at $x] $north_y]
    incr part
  }
}

# The core reset's own counters and synchronizers run on the clock before the lock gate. They
# get a tap of their own on the gate's input, delayed like every other.
set free_net [[$gate findITerm CLK] getNet]
set free_registers {}
foreach iterm [$free_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
    lassign [$iterm getAvgXY] found x y
    lappend free_registers [list $x $y $iterm]
    $iterm disconnect
  }
}
# Their tap stands beside the gate: at the registers' centroid its delay chain was legalized 57 um
# away, and that wire on the test mux's output took the gate's input slew to 75 ps.
if {[llength $free_registers]} {
  lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
  lappend group_nets [add_group_tap ungated $free_registers $free_net $gate_y [expr {$gate_x - [um 2.0]}]]
}

# The core_clk_out port's buffer gets a tap of its own, balanced so that the port's edge leaves
# with the port registers' (review finding DR-12). As one more register of a column group it left
# 61 ps after their mean at SS (run kangaroo_srf-route-4). The tap stands on the trunk with its
# delay chain, and a drop buffer beside the port's buffer takes the wire down to the south edge.
# With the tap and its chain at the port (run kangaroo_srf-route-10), a branch net carried that
# 232 um wire, and the 19 register taps that shared it read 269 ps of slew and 87 ps of wire.
set forward_buffer ""
if {$forward ne ""} {
  lassign $forward x y iterm
  set forward_buffer [[$iterm getInst] getName]
  set tap_x $x
  if {$x > $east_x} {
    set tap_x [expr {$east_x - [um 4.0] * $column_taps}]
    incr column_taps
  }
  set tap_net [add_clock_buffer clock_tap_forward BUFx16f_ASAP7_75t_SL $tap_x $north_y [branch_net_at $x]]
  assign_ndr -ndr clock_trunk -net [$tap_net getName]
  set output [add_clock_buffer clock_drop_forward BUFx12f_ASAP7_75t_SL $x $y $tap_net]
  $iterm connect $output
  dict set taps forward [list forward [$block findInst clock_tap_forward]]
}

# Trees below the register taps, and those of the register port and the reference clock
# The trees take SLVT buffers: in LVT a group of 210 registers took 215 ps below its tap (run
# kangaroo_srf-route-4), as long as a partition's whole tree.
set ref_net [[$block findBTerm ref_clk] getNet]
set reg_net [[[$block findInst u_reg_clock_mux.u_mux] findITerm Y] getNet]
clock_tree_synthesis -clk_nets [concat $group_nets [list [$reg_net getName] [$ref_net getName]]] \
  -root_buf BUFx16f_ASAP7_75t_SL -buf_list {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 25
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Balance
# A partition's registers follow its clock pin by the mean insertion of its own tree, taken from
# its final report (flow/kangaroo_srf/taps.tcl). Every tap is then delayed until its registers meet the latest, by chains of
# BUFx4f in front of the tap buffer.
proc tap_arrivals {} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set core [expr {[dict exists $latencies clk_core] ? [dict get $latencies clk_core] : {}}]
  set arrivals [dict create]
  dict for {name tap} $::taps {
    lassign $tap kind inst
    if {$kind eq "forward"} {
      set vertex [lindex [[sta::find_pin $::forward_buffer/Y] vertices] 0]
      dict set arrivals $name [dict get [::clock_arrival::at_vertex $vertex rise] clk_core slow]
    } elseif {$kind eq "partition"} {
      set part [$::block findInst $name]
      set vertex [lindex [[sta::find_pin $name/clk] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex rise]
      dict set arrivals $name [expr {[dict get $times clk_core slow] \
        + [partition_insertion [[$part getMaster] getName]]}]
    } else {
      set values {}
      set tap_net [[$inst findITerm Y] getNet]
      foreach pin [dict keys $core] {
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL" && [clock_root_tap $db_pin] eq [$inst getName]} {
          lappend values [dict get $core $pin slow]
        }
      }
      if {![llength $values]} {
        error "no register measured below tap [$inst getName]"
      }
      dict set arrivals $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
  }
  return $arrivals
}

# The delay buffers are SLVT like the trunk and the trees below the taps, so that a chain scales
# with them from SS to FF. LVT chains read 143 ps of skew at FF over the top's registers against
# 98 ps at SS.
set delay_buffer BUFx4f_ASAP7_75t_SL
set buffer_delay [dict create]
set arrivals [tap_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
foreach {name arrival} [lrange [lsort -stride 2 -index 1 -real -decreasing $arrivals] 0 19] {
  report_value latest_tap_$name [format "%.1f ps" [expr {$arrival * 1e12}]]
}
set chains [dict create]
set pending [dict create]

# Rounds
# The target is the latest tap before any delay. Each round adds to every tap that is short of
# it the number of buffers that its last round's gain per buffer predicts (20 ps a buffer at
# first), less a fifth, so a tap approaches the target from below and never passes it by much.
# The last rounds close the remainder to the nearest buffer. Each round is measured on legalized
# chains, since legalizing moves their buffers.
for {set round 0} {$round < 6} {incr round} {
  set added 0
  dict for {name arrival} $arrivals {
    set per_buffer [expr {[dict exists $buffer_delay $name] ? [dict get $buffer_delay $name] : 20e-12}]
    set deficit [expr {($target - $arrival) / $per_buffer}]
    set count [expr {$round < 3 ? int(floor(0.8 * $deficit)) : int(floor($deficit + 0.5))}]
    if {$count < 1} {
      continue
    }
    set tap [lindex [dict get $taps $name] 1]
    lassign [$tap getLocation] x y
    set input [[$tap findITerm A] getNet]
    [$tap findITerm A] disconnect
    set done [expr {[dict exists $chains $name] ? [dict get $chains $name] : 0}]
    for {set index 0} {$index < $count} {incr index} {
      set input [add_clock_buffer clock_delay_${name}_[expr {$done + $index}] $delay_buffer \
        [expr {$x - [um 1.0] * (($done + $index) % 20 + 1)}] \
        [expr {$y + [um 0.27] * (($done + $index) / 20 + 1)}] $input]
    }
    [$tap findITerm A] connect $input
    dict set chains $name [expr {$done + $count}]
    dict set pending $name [list $arrival $count]
    incr added $count
  }
  if {$added == 0} {
    break
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
  set arrivals [tap_arrivals]
  dict for {name step} $pending {
    lassign $step before count
    set gain [expr {([dict get $arrivals $name] - $before) / $count}]
    if {$gain > 5e-12} {
      dict set buffer_delay $name $gain
    }
  }
  set pending [dict create]
  report_value balance_round_$round [format "target %.1f ps, %d delay buffers" [expr {$target * 1e12}] $added]
}
dict for {name arrival} [tap_arrivals] {
  report_value tap_$name [format "%.1f ps" [expr {$arrival * 1e12}]]
}

# Legalize the tree, then keep repair off it
# Supplies go on first: global_connect skips a cell that is dont_touch.
global_connect
detailed_placement
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    $net setDoNotTouch 1
  }
}

# Constraints again with the tree built, so the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_tree tree_
report_clock_slew tree_
report_port_skew tree_
report_corner_timing tree_

# Setup and hold repair at both corners
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_open -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
mend_hold 10 {} {estimate_parasitics -placement}
detailed_placement
check_placement -verbose
global_connect_all

estimate_parasitics -placement
report_corner_timing
report_clock_tree
report_clock_slew
report_port_skew
report_cells
report_paths cts 50
write_stage
