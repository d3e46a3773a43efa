# Clock tree of a partition, then setup and hold repair at both corners

source flow/backend.tcl
load_stage
set_wire_rc -clock -layers $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Tree cells
# The stock tree builder gave 6 levels of binary H-tree and about 330 ps of insertion at the slow
# corner. This tree splits 4, 4 and about 16 ways instead. Its upper levels are SLVT, which takes
# the mean insertion from about 280 ps to the partition's 230 ps; the leaves stay LVT.
set port_buffer BUFx16f_ASAP7_75t_SL
set root_buffer BUFx24_ASAP7_75t_SL
set level_buffers {BUFx16f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12_ASAP7_75t_L}
set sram_driver BUFx16f_ASAP7_75t_SL
set sram_buffer BUFx16f_ASAP7_75t_SL
set leaf_size 32
set leaf_span 30.0

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# Splits the points {x y pin} across the longer side of their box, again and again, into the
# given number of groups of nearly equal size.
proc split_points {points parts} {
  if {$parts <= 1 || [llength $points] < 2} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set first_parts [expr {$parts / 2}]
  set cut [expr {round(double([llength $sorted]) * $first_parts / $parts)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
            [split_points [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# VDD straps on M5, each as {x_centre y_low y_high}
proc supply_straps {} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  if {![llength $straps]} {
    error "no VDD straps on M5"
  }
  return $straps
}

# A clock buffer sits on the nearest strap pair that passes its row. Its current then takes the
# via stack at once, not micrometres of 18 nm rail, which put the worst drop of the first routed
# partitions under a buffer 3 um from a strap.
proc strap_x {x y width} {
  if {![info exists ::straps]} {
    set ::straps [supply_straps]
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set pair_offset [expr {round(0.096 * $dbu)}]
  set best ""
  foreach strap $::straps {
    lassign $strap centre low high
    if {$y < $low || $y > $high} {
      continue
    }
    set distance [expr {abs($centre + $pair_offset - ($x + $width / 2))}]
    if {$best eq "" || $distance < $best_distance} {
      set best [expr {$centre + $pair_offset - $width / 2}]
      set best_distance $distance
    }
  }
  if {$best eq "" || $best_distance > 5.4 * $dbu} {
    return $x
  }
  return $best
}

# A clock buffer at (x, y) in DBU, pulled into the core, driving a new net of its name with
# _net added. A net named like an instance makes its SPEF nodes read as that instance's pins.
proc add_clock_buffer {name master x y input} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cell [[ord::get_db] findMaster $master]
  set x [strap_x [expr {int($x)}] [expr {int($y)}] [$cell getWidth]]
  set x [expr {min(max(int($x), [$core xMin]), [$core xMax] - [$cell getWidth])}]
  set y [expr {min(max(int($y), [$core yMin]), [$core yMax] - [$cell getHeight])}]
  set inst [odb::dbInst_create $block $cell $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::clock_cells $inst
  return $output
}

# One buffer for each group at the group's centroid, and the level below it. A leaf group
# wider than leaf_span is split again, so no leaf net spreads far.
proc add_level {points fanouts masters input name} {
  if {![llength $fanouts]} {
    foreach point $points {
      [lindex $point 2] connect $input
    }
    return
  }
  set groups [split_points $points [lindex $fanouts 0]]
  if {[llength $fanouts] == 1} {
    set groups [split_wide $groups]
  }
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set output [add_clock_buffer ${name}_$index [lindex $masters 0] $x $y $input]
    add_level $group [lrange $fanouts 1 end] [lrange $masters 1 end] $output ${name}_$index
    incr index
  }
}

proc split_wide {groups} {
  set result {}
  foreach group $groups {
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $::dbu}]
    if {$span > $::leaf_span && [llength $group] > 4} {
      set result [concat $result [split_wide [split_points $group 2]]]
    } else {
      lappend result $group
    }
  }
  return $result
}

# Sinks
# SRAM clock pins come off the register tree and get a branch of their own below.
set clock_port [$block findBTerm [get_full_name [lindex [get_property [lindex [all_clocks] 0] sources] 0]]]
set port_net [$clock_port getNet]
set registers {}
set srams {}
foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  set pin_name [[$iterm getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    lappend srams $iterm
  } elseif {$pin_name eq "CLK"} {
    lassign [$iterm getAvgXY] found x y
    lappend registers [list $x $y $iterm]
  } else {
    error "[$inst getName]/$pin_name on the clock net is neither a register nor a macro"
  }
  $iterm disconnect
}

# Registers in the SRAM pin channels
# Those above the lowest SRAM edge sit between SRAM columns, and a group of them whose x
# positions run on without a gap of 5 um is one channel.
set logic $registers
set channels {}
if {[llength $srams]} {
  set lowest [tcl::mathfunc::min {*}[lmap iterm $srams {[[$iterm getInst] getBBox] yMin}]]
  set logic {}
  set raised {}
  foreach point $registers {
    if {[lindex $point 1] >= $lowest} {
      lappend raised $point
    } else {
      lappend logic $point
    }
  }
  set channel {}
  foreach point [lsort -real -index 0 $raised] {
    if {[llength $channel] && [lindex $point 0] - [lindex $channel end 0] > 5 * $dbu} {
      lappend channels $channel
      set channel {}
    }
    lappend channel $point
  }
  if {[llength $channel]} {
    lappend channels $channel
  }
}
report_value clock_sinks [format "%d registers (%d in %d SRAM channels), %d macros" \
  [llength $registers] [expr {[llength $registers] - [llength $logic]}] [llength $channels] [llength $srams]]

# Port buffer and root
# The port buffer sits at the pin, so that the top sees one small load; the root sits at the
# centroid of the registers below the SRAMs.
set clock_cells {}
set port_box [$clock_port getBBox]
set trunk [add_clock_buffer clock_port $port_buffer \
  [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {([$port_box yMin] + [$port_box yMax]) / 2}] $port_net]
lassign [centroid $logic] root_x root_y
set root [add_clock_buffer clock_root $root_buffer $root_x $root_y $trunk]

proc leaf_count {registers} {
  return [expr {max(1, int(ceil([llength $registers] / double($::leaf_size))))}]
}

# Register tree
# Quadrants, then sixteenths, then leaves of at most leaf_size registers.
set leaves_per_branch [leaf_count [lrange $logic 0 [expr {([llength $logic] - 1) / 16}]]]
add_level $logic [list 4 4 $leaves_per_branch] $level_buffers $root clock_q

# Channel branches
# Each channel gets a buffer at its foot, at the level of the sixteenths and driven by the
# nearest quadrant, and leaves up the channel.
set quadrants [lmap index {0 1 2 3} {$block findInst clock_q_$index}]
set index 0
foreach channel $channels {
  lassign [centroid $channel] x y
  set nearest ""
  set distance Inf
  foreach quadrant $quadrants {
    lassign [$quadrant getLocation] quadrant_x quadrant_y
    set here [expr {abs($quadrant_x - $x) + abs($quadrant_y - $lowest)}]
    if {$here < $distance} {
      set distance $here
      set nearest $quadrant
    }
  }
  set branch [add_clock_buffer clock_c$index [lindex $level_buffers 1] $x $lowest \
    [[$nearest findITerm Y] getNet]]
  add_level $channel [list [leaf_count $channel]] [lrange $level_buffers 2 end] $branch clock_c$index
  incr index
}
set leaves [llength [lsearch -all [lmap inst $clock_cells {[$inst getMaster] getName}] [lindex $level_buffers end]]]
report_value clock_levels "port, root, 4, 16 and [llength $channels] channel branches, $leaves leaves"

# SRAM branch
# The SRAM clock pins lie at the top of the pin channels, 85 um above the logic, and beside the
# clock pin. Their branch leaves the trunk at the port buffer and runs along the top of the SRAM
# row to one buffer beside each pair of pins. They are clocked about 120 ps ahead of the
# registers at the slow corner and 90 ps at the fast one: the SRAM inputs need 50 ps of hold,
# and their setup slack is over 400 ps, as is that of the SRAM outputs.
if {[llength $srams]} {
  set sram_points [lsort -real -index 0 [lmap iterm $srams {
    lassign [$iterm getAvgXY] found x y
    list $x $y $iterm
  }]]
  set branch [add_clock_buffer clock_sram $sram_driver \
    [expr {([$port_box xMin] + [$port_box xMax]) / 2}] [expr {[$port_box yMin] - 2 * $dbu}] $trunk]

  # Pins less than 10 um apart share a buffer.
  set groups {}
  set group {}
  foreach point $sram_points {
    if {[llength $group] && [lindex $point 0] - [lindex $group end 0] > 10 * $dbu} {
      lappend groups $group
      set group {}
    }
    lappend group $point
  }
  lappend groups $group
  set index 0
  foreach group $groups {
    lassign [centroid $group] x y
    set output [add_clock_buffer clock_sram_$index $sram_buffer $x [expr {$y - 3 * $dbu}] $branch]
    foreach point $group {
      [lindex $point 2] connect $output
    }
    incr index
  }
}

# Legalize the tree, then keep repair off it
# Supplies go on first: global_connect skips a cell that is dont_touch.
global_connect
detailed_placement
foreach inst $clock_cells {
  set_dont_touch [get_cells [$inst getName]]
  set_dont_touch [get_nets [$inst getName]_net]
}

# Constraints again with the tree built, so the port budgets count from the mean arrival. They
# follow the tree's parasitics, which decide the register nearest the mean. The estimate leaves
# out the nets of an ideal clock, so the clock is propagated first.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints
report_clock_tree tree_
report_clock_slew tree_
report_corner_timing tree_

# Setup and hold repair at both corners
# The hold margin covers the difference between this estimate and the extracted layout. The
# kit's hold buffers (HB*xp67) are freed for it: they give a port path its 50 to 100 ps with
# about half the cells that BUFx2 needs.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_open -setup_margin 5 -hold_margin 10 -repair_tns 100 -verbose
mend_hold 10 {} {estimate_parasitics -placement}
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect_all

estimate_parasitics -placement
report_corner_timing
report_clock_tree
report_clock_slew
report_cells
report_paths cts 50
write_stage
