# Global placement of the top
# From the core centre, which lies on a partition, the placer diverged again and again while it
# pushed 21,000 cells off the blocks into 12 um channels (overflow stuck near 0.98). Each cell
# therefore starts in the channel next to the pins that it connects to, and the placer starts
# from there without its own initial placement.

source flow/setup.tcl
load_stage
set_placement_layers

# Synthesis buffers go, except the PLL's own clock buffer, which keeps the PLL pin's load known.
set_dont_touch [get_cells u_pll_clock_buffer.u_buffer]
remove_buffers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# Regions
# The scan swap rebuilt the regions' flops, which left their groups, so their patterns are taken
# again.
set region_patterns {
  control {^u_stream_control\. ^u_reg_port\. ^u_reg_target\. ^u_pll_control\. ^u_core_reset\.
           ^u_pll_clock ^u_core_clock ^u_reset_root ^u_reset_column ^u_reset_control
           ^u_reset_target}
}
set region_boxes [dict create]
dict for {name patterns} $region_patterns {
  set group [$block findGroup $name]
  if {$group eq "NULL"} {
    error "no $name group from the floorplan"
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  report_value ${name}_rejoined $joined
  set boundary [lindex [[$group getRegion] getBoundaries] 0]
  dict set region_boxes $group [list [$boundary xMin] [$boundary yMin] [$boundary xMax] [$boundary yMax]]
}

# Unnamed logic of a set of registers
# Synthesis leaves the logic of named registers unnamed, so the column's logic stayed out of its
# region and was packed into the 6 um channel beside it (30 to 50% of the channel's area, against
# 6% in the column). An unnamed cell joins a set when more of the cells on its nets are in the set
# than are named cells, blocks and ports. Other unnamed cells count on neither side, so the logic
# joins over a few rounds from the registers. The rounds add fewer
# cells each time while a set's own logic closes (3,636, 1,962, 443 and 317 for the column on the
# frozen netlist), then more again as they reach other modules' logic, so they stop at the first
# round that would add more than the one before.
proc absorb_logic {members} {
  set previous 0
  for {set round 0} {$round < 12} {incr round} {
    set added {}
    foreach inst [[ord::get_db_block] getInsts] {
      set name [$inst getName]
      if {[[$inst getMaster] isBlock] || [dict exists $members $name] ||
          ![regexp {^_\d+_$} $name]} {
        continue
      }
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
          continue
        }
        if {[llength [$net getITerms]] > 40} {
          continue
        }
        incr outside [llength [$net getBTerms]]
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          set other_name [$other_inst getName]
          if {$other_inst eq $inst} {
            continue
          }
          if {[dict exists $members $other_name]} {
            incr inside
          } elseif {[[$other_inst getMaster] isBlock] || ![regexp {^_\d+_$} $other_name]} {
            incr outside
          }
        }
      }
      if {$inside > $outside} {
        lappend added $name
      }
    }
    if {![llength $added] || ($round > 0 && [llength $added] > $previous)} {
      break
    }
    set previous [llength $added]
    foreach name $added {
      dict set members $name 1
    }
  }
  return $members
}

# The column's logic joins its region.
set group [$block findGroup control]
set column [dict create]
foreach inst [$group getInsts] {
  dict set column [$inst getName] 1
}
set registers [dict size $column]
set column [absorb_logic $column]
foreach name [dict keys $column] {
  set inst [$block findInst $name]
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
  }
}
report_value control_absorbed [expr {[dict size $column] - $registers}]


set group [$block findGroup control]
set region_box [dict get $region_boxes $group]

# Obstacles: the blocks and the placement blockage of the PLL ring
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# A point moved to the nearest edge outside any obstacle, 1 um clear, and into the core
proc free_point {x y} {
  set margin [expr {round(1.0 * $::dbu)}]
  foreach box $::obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      set moves [list [list [expr {$x1 - $margin}] $y [expr {$x - $x1}]] \
                      [list [expr {$x2 + $margin}] $y [expr {$x2 - $x}]] \
                      [list $x [expr {$y1 - $margin}] [expr {$y - $y1}]] \
                      [list $x [expr {$y2 + $margin}] [expr {$y2 - $y}]]]
      lassign [lindex [lsort -integer -index 2 $moves] 0] x y
    }
  }
  set x [expr {min(max($x, [$::core xMin] + $margin), [$::core xMax] - $margin)}]
  set y [expr {min(max($y, [$::core yMin] + $margin), [$::core yMax] - $margin)}]
  return [list $x $y]
}

# Seeds
# A cell takes the mean of the block pins and ports on its nets, and a cell with none the mean
# of its seeded neighbours, over a few rounds. Nets of more than 40 pins are left out.
set seeds [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs]} {
    dict set seeds [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
}
report_value seeded_from_pins [dict size $seeds]
for {set round 0} {$round < 6} {incr round} {
  set added [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] isBlock] || [$inst isFixed] || [dict exists $seeds $name]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {[dict exists $seeds $other_name]} {
          lassign [dict get $seeds $other_name] x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {[llength $xs]} {
      dict set added $name [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
  set seeds [dict merge $seeds $added]
}
report_value seeded [dict size $seeds]

# Cells of the logic region start in it, the rest at their seed outside the blocks.
lassign $region_box region_x1 region_y1 region_x2 region_y2
set unseeded 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
    continue
  }
  set name [$inst getName]
  if {[dict exists $seeds $name]} {
    lassign [dict get $seeds $name] x y
  } else {
    set x [expr {($region_x1 + $region_x2) / 2}]
    set y [expr {($region_y1 + $region_y2) / 2}]
    incr unseeded
  }
  if {[$inst getGroup] ne "NULL"} {
    lassign [dict get $region_boxes [$inst getGroup]] box_x1 box_y1 box_x2 box_y2
    set x [expr {min(max($x, $box_x1), $box_x2)}]
    set y [expr {min(max($y, $box_y1), $box_y2)}]
  }
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
report_value unseeded $unseeded

# Store path in the north channel
# Global placement put the store lanes and output slices beside the partitions' store pins, on
# their south edges and in the vertical channels, and three lanes in the south channel (run
# kangaroo_srf-route-7). mem_st_ready then ran up to 590 um from its pin above the switch to the
# slices' output registers, which missed setup by 212 ps at the end of the global route, and the
# lanes crowded the south channel, where the cluster pins cross into the partitions. The plan puts
# the memory-side registers in the north channel under their pins, so each lane's and slice's
# registers are fixed there during global placement, bit by bit below their mem_st_data pin
# (output, skid, then the eight entries), with the control registers in the middle. The placer
# then pulls their logic after them, and they are freed for legalization. Only the 32 data bits
# from the partition's store pins cross the die, as before.
set site [expr {round(0.054 * $dbu)}]
set row [expr {round(0.27 * $dbu)}]
set top_row [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row - 1) * $row}]
set pin_xs [dict create]
for {set bit 0} {$bit < 256} {incr bit} {
  set bterm [$block findBTerm "mem_st_data\[$bit\]"]
  if {$bterm eq "NULL"} {
    error "no port mem_st_data\[$bit\]"
  }
  set box [$bterm getBBox]
  dict lappend pin_xs [expr {$bit / 32}] [expr {([$box xMin] + [$box xMax]) / 2}]
}
set control_rows [dict create]
set lane_counts [dict create]
set store_fixed {}
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_mem_port\.g_out_slice\[(\d)\]\.(out|skid)_q\[(\d+)\]} $inst_name -> lane kind bit]} {
    set x [lindex [dict get $pin_xs $lane] $bit]
    set r [expr {$kind eq "out" ? 0 : 1}]
  } elseif {[regexp {^u_mem_port\.g_store_lane\[(\d)\]\.u_lane\.entry_q\[(\d+)\]\[(\d+)\]} $inst_name \
               -> lane entry bit]} {
    set x [lindex [dict get $pin_xs $lane] $bit]
    set r [expr {2 + $entry}]
  } elseif {[regexp {^u_mem_port\.(g_out_slice|g_store_lane)\[(\d)\]\.} $inst_name -> kind lane]} {
    set xs [dict get $pin_xs $lane]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    dict incr control_rows $lane
    set r [expr {9 + [dict get $control_rows $lane]}]
  } else {
    continue
  }
  set x [expr {[$core xMin] + (($x - [$core xMin]) / $site) * $site}]
  $inst setLocation $x [expr {$top_row - $r * $row}]
  $inst setPlacementStatus FIRM
  lappend store_fixed $inst
  dict incr lane_counts $lane
}
for {set lane 0} {$lane < 8} {incr lane} {
  if {![dict exists $lane_counts $lane] || [dict get $lane_counts $lane] != 335} {
    error "store lane $lane and its slice have [expr {[dict exists $lane_counts $lane] ? [dict get $lane_counts $lane] : 0}] registers, not 335"
  }
}
report_value store_registers_fixed [llength $store_fixed]

# Global placement
# Its timing-driven rounds repair the design at overflows of 0.63 and 0.19, and kept, those
# buffers went on moving with the spreading: 1,148 of them ended over a partition, and one of the
# switch's write-back bits to u_srf3 took a chain through the south channel under u_srf1 (run
# kangaroo_srf-route-11). The rounds' repairs are therefore not kept, and the repair stage
# buffers the finished placement.
global_placement -skip_initial_place -density $place_density -timing_driven -routability_driven \
  -keep_resize_below_overflow 0 -pad_left 1 -pad_right 1
foreach inst $store_fixed {
  $inst setPlacementStatus PLACED
}

# Sequencer outputs
# seq_ready, seq_stall and seq_active leave registers beside their west-edge pins, so the output
# budget covers only the pad side; seq_ready's synchronizer had been placed in the column, 750 um
# from its pin. A region of their own in the 6 um west channel stopped the placer (GPL-0304), so
# they move there after it, at the height of their pin, with any inverter between them and the
# pin and the first stage of a synchronizer, and are legalized with the rest.
# The cells from a net back to its register, through inverters and buffers
proc trace_register {net} {
  set cells {}
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    lappend cells $driver
    if {[$driver findITerm CLK] ne "NULL"} {
      return $cells
    }
    if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      return {}
    }
    set net [[$driver findITerm A] getNet]
  }
  return {}
}
set west_x [expr {round(3.0 * $dbu)}]
set moved {}
foreach bterm [$block getBTerms] {
  if {![string match seq_* [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set cells [trace_register [$bterm getNet]]
  if {![llength $cells]} {
    error "[$bterm getName] is not driven by a register through inverters and buffers"
  }
  set register [lindex $cells end]
  if {[$register findITerm RESETN] ne "NULL"} {
    lappend cells {*}[trace_register [[$register findITerm D] getNet]]
  }
  foreach inst $cells {
    lappend moved [list $inst $pin_y]
  }
}
foreach entry $moved {
  lassign $entry inst y
  $inst setLocation $west_x $y
}
report_value sequencer_moved "[llength $moved] cells: [lsort -unique [lmap entry $moved {
  regsub {[.\[].*} [[lindex $entry 0] getName] {}
}]]"

# Copies beside their pins
# Each copy of a stage placed for distance moves beside the partition pins or ports that it feeds,
# or for the first stage of a status path the pins that feed it, with the inverter behind its QN,
# and is legalized with the rest. Merged into one flop, the command copies had left u_srf0's
# command pins 750 um from their register (run kangaroo_srf-route-4).
# The memory port's lanes stay where global placement puts them. Moved beside the partitions'
# memory pins, on their south edges, they made no difference to the first global route (12,174
# overflows in run kangaroo_srf-route-6, 12,227 without the move in run kangaroo_srf-route-7).
set copy_patterns {^g_cmd_part ^u_cmd_switch ^g_reset_part ^u_reset_switch ^busy_part_q
                   ^switch_status_mid_q ^u_stall_mid ^g_tap ^u_mem_port.ld_beat_q
                   ^u_mem_port.ld_ready_q ^u_mem_port.out_valid_pin_q ^u_mem_port.out_last_pin_q}

# Block pins and ports on a net, as points
proc pin_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend points [list $x $y]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

# The output net of a register, past one inverter or buffer that is its only load
proc register_output {inst} {
  set follow {}
  foreach name {QN Q} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads $load
        }
      }
      if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0
          && [regexp {^(INV|BUF)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        set follow [[lindex $loads 0] getInst]
        set net [[$follow findITerm Y] getNet]
      }
      return [list $net $follow]
    }
  }
  return {}
}

set copies_moved 0
foreach inst [$block getInsts] {
  if {[$inst findITerm CLK] eq "NULL" || [$inst getGroup] ne "NULL"} {
    continue
  }
  set inst_name [string map {\\ {}} [$inst getName]]
  set matched 0
  foreach pattern $copy_patterns {
    if {[regexp $pattern $inst_name]} {
      set matched 1
      break
    }
  }
  if {!$matched} {
    continue
  }
  lassign [register_output $inst] net follow
  set points {}
  if {$net ne ""} {
    set points [pin_points $net]
  }
  if {![llength $points]} {
    set d_net [[$inst findITerm D] getNet]
    set points [pin_points $d_net]
    foreach iterm [$d_net getITerms] {
      if {[$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend points {*}[pin_points [$input getNet]]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [free_point $x $y] x y
  $inst setLocation $x $y
  if {$follow ne ""} {
    $follow setLocation $x $y
  }
  incr copies_moved
}
report_value copies_moved $copies_moved

# Release and status stages
# The reset release's inner stages feed only other stages and their D is tied high, so nothing
# places them by their pins. Each stands where its branch parts (the plan's section Reset
# release): x in um, in the south or north channel, on the west edge or beside the column.
set south_y [expr {([$core yMin] + [[[$block findInst u_srf0] getBBox] yMin]) / 2}]
set north_y [expr {([[[$block findInst u_srf0] getBBox] yMax] + [$core yMax]) / 2}]
set column_x [expr {[[[$block findInst u_srf3] getBBox] xMax] + round(6.0 * $dbu)}]
set stage_places [dict create \
  u_reset_south        [list [expr {round(540 * $dbu)}] $south_y] \
  u_reset_south_east   [list [expr {round(578 * $dbu)}] $south_y] \
  u_reset_south_west   [list [expr {round(300 * $dbu)}] $south_y] \
  u_reset_switch_early [list [expr {round(380 * $dbu)}] $south_y] \
  u_reset_west         [list [expr {round(150 * $dbu)}] $south_y] \
  u_reset_ready_early  [list $west_x $south_y] \
  u_reset_north        [list $column_x $north_y] \
  u_reset_mem          [list [expr {round(560 * $dbu)}] $north_y] \
  u_reset_mem_west     [list [expr {round(300 * $dbu)}] $north_y] \
  u_reset_mem_east     [list [expr {round(620 * $dbu)}] $north_y] \
  u_reset_mem_control  [list [expr {round(372 * $dbu)}] $north_y]]
# The sequencer's active flags cross the die in four stages from the column to the stage beside
# their pin. Left to the placer, the first two stood in the column and the next two on the west
# edge, 670 um apart (setup -130 ps, run kangaroo_srf-route-12), so they stand along the south
# channel, 145 to 180 um apart.
dict set stage_places u_active_east   [list [expr {round(620 * $dbu)}] $south_y]
dict set stage_places u_active_mid    [list [expr {round(440 * $dbu)}] $south_y]
dict set stage_places u_active_centre [list [expr {round(260 * $dbu)}] $south_y]
dict set stage_places u_active_west   [list [expr {round(80 * $dbu)}] $south_y]
for {set part 0} {$part < 4} {incr part} {
  set box [[$block findInst u_srf$part] getBBox]
  dict set stage_places g_reset_mem\[$part\].u_reset_mem_slice \
    [list [expr {([$box xMin] + [$box xMax]) / 2}] $north_y]
}
set stages_placed [dict create]
set stage_registers 0
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  dict for {stage place} $stage_places {
    if {[string first "$stage." $inst_name] == 0} {
      lassign [free_point {*}$place] x y
      $inst setLocation $x $y
      lassign [register_output $inst] net follow
      if {$follow ne ""} {
        $follow setLocation $x $y
      }
      dict incr stages_placed $stage
      incr stage_registers
    }
  }
}
if {[dict size $stages_placed] != [dict size $stage_places]} {
  error "placed [dict size $stages_placed] stages of [dict size $stage_places]"
}
report_value stages_placed "[dict size $stages_placed] ($stage_registers registers)"

# Busy status stage
# Each bit of the partitions' busy flags meets in one stage at the mean of its four copies, with
# the gates before it. Left to the placer, the stage stood beside the column with the stage that
# it feeds, 665 um from u_srf0's copy (-94.9 ps at the balance stage, run kangaroo_srf-route-26).
set busy_sources [dict create]
set busy_stages {}
foreach inst [$block getInsts] {
  set inst_name [string map {\\ {}} [$inst getName]]
  if {[regexp {^busy_part_q\[\d+\]\[(\d+)\]} $inst_name -> bit]} {
    dict lappend busy_sources $bit [$inst getLocation]
  } elseif {[regexp {^busy_mid_q\[(\d+)\]} $inst_name -> bit]} {
    lappend busy_stages [list $inst $bit]
  }
}
if {[llength $busy_stages] != 6 || [dict size $busy_sources] != 6} {
  error "busy stage: [llength $busy_stages] stage registers and [dict size $busy_sources] source bits"
}
set busy_cells 0
foreach entry $busy_stages {
  lassign $entry inst bit
  set points [dict get $busy_sources $bit]
  set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  lassign [free_point $x $y] x y
  set cone [list $inst]
  set frontier [list $inst]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach input [$cell getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getMTerm] getName] in {CLK SI SE}} {
          continue
        }
        foreach driver [[$input getNet] getITerms] {
          set source [$driver getInst]
          if {[$driver isOutputSignal] && [$source findITerm CLK] eq "NULL"
              && ![[$source getMaster] isBlock] && [lsearch -exact $cone $source] < 0} {
            lappend cone $source
            lappend next $source
          }
        }
      }
    }
    set frontier $next
  }
  foreach cell $cone {
    $cell setLocation $x $y
    incr busy_cells
  }
}
report_value busy_stage_placed "6 registers, [expr {$busy_cells - 6}] gates"

estimate_parasitics -placement
report_timing_summary
report_cells
write_stage
