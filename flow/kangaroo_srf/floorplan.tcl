# Top floorplan: the partitions in a row along the south edge, the PLL in the northeast corner
# with its ring, the logic column below it, and the pins

source flow/setup.tcl
source flow/pins.tcl
source flow/outline.tcl

read_physical_views

# The frontend writes the black boxes' parameter defaults onto their instances, which OpenROAD's
# netlist reader refuses. The top overrides none of them, so they are dropped from a copy.
set netlist [open $::env(INPUT)]
set text [read $netlist]
close $netlist
regsub -all {\n(\s*(?:srf_part|cs_switch|srf_pll)) #\((?:\s*\.\w+\([^()]*\),?)*\s*\) } $text "\n\\1 " text
set netlist [open $build_dir/synth_blocks.v w]
puts -nonewline $netlist $text
close $netlist
read_verilog $build_dir/synth_blocks.v
link_design kangaroo_srf
read_constraints

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}
lassign [master_size srf_part] part_w part_h
lassign [master_size cs_switch] switch_w switch_h
lassign [master_size srf_pll] pll_w pll_h

# Outline
# A west margin of 6 um, channels of 12 um between the blocks and beside the column, a south channel of
# 10.08 um for the command bus, status and sequencer nets, and a north channel of 11.84 um for
# the memory-side registers, the switch nets of the outer partitions and the clock trunk. An
# unmirrored block needs an x origin on the M5 grid (0.048 um), a mirrored one an odd multiple
# of 0.024 um, and every block a y origin on the M4 grid.
set margin 6.0
set channel 12.0
set south_channel 10.080
set north_channel 11.840
set ring 8.0
set srf0_x $margin
set srf1_x [expr {$srf0_x + $part_w + $channel}]
set switch_x [expr {$srf1_x + $part_w + $channel}]
set srf2_x [expr {$switch_x + $switch_w + $channel}]
set srf2_x [expr {(2 * floor(($srf2_x / 0.024 - 1) / 2) + 1) * 0.024}]
set srf3_x [expr {$srf2_x + $part_w + $channel}]
# Every net between the column and the north channel passes beside u_srf3, since the ring closes
# the column's top. At 6 um that channel held 30 to 50% cells and most of the detailed router's
# markers (run kangaroo_srf-route-2), so it is a full channel.
set pll_x [expr {floor(($srf3_x + $part_w + $channel + $ring) / 0.048) * 0.048}]
set die_w [expr {$pll_x + $pll_w + $ring}]
set die_h [expr {$south_channel + $part_h + $north_channel}]
set pll_y [expr {$die_h - $ring - $pll_h}]

# The rows keep four rows clear of the pins on every edge.
set rows [expr {int(($die_h - 2 * $pin_rows_height) / 0.27)}]
set sites [expr {int(($die_w - 2 * $pin_rows_height) / 0.054)}]
initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $pin_rows_height $pin_rows_height [expr {$pin_rows_height + $sites * 0.054}] \
    [expr {$pin_rows_height + $rows * 0.27}]]
source $platform_dir/openRoad/make_tracks.tcl

# Blocks
foreach {inst x orientation} [list u_srf0 $srf0_x R0 u_srf1 $srf1_x R0 u_switch $switch_x R0 \
                                   u_srf2 $srf2_x MY u_srf3 $srf3_x MY] {
  place_macro -macro_name $inst -location [list $x $south_channel] -orientation $orientation
  report_value $inst [format "%s at %.3f %.3f" $orientation $x $south_channel]
}
place_macro -macro_name u_pll -location [list $pll_x $pll_y] -orientation R0
report_value u_pll [format "R0 at %.3f %.3f" $pll_x $pll_y]

# PLL ring
# No cell in the ring, and no M1-M7 wire in it except on the M5 tracks straight below the
# PLL's pins, where the nets to its south-edge pins leave.
set ring_box [list [expr {$pll_x - $ring}] [expr {$pll_y - $ring}] $die_w $die_h]
proc dbu_box {box} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [lmap value $box {expr {round($value * $dbu)}}]
}
odb::dbBlockage_create $block {*}[dbu_box $ring_box]
lassign [dbu_box $ring_box] ring_x1 ring_y1
foreach row [$block getRows] {
  lassign [$row getOrigin] x y
  if {$y + [[$row getSite] getHeight] <= $ring_y1} {
    continue
  }
  set site [$row getSite]
  set sites [expr {($ring_x1 - $x) / [$site getWidth]}]
  set name [$row getName]
  set orientation [$row getOrient]
  set spacing [$row getSpacing]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $sites $spacing
}
set pin_lane [list [expr {$pll_x + 4.0}] [expr {$pll_y - $ring}] [expr {$pll_x + 35.0}] $pll_y]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  lassign $ring_box x1 y1 x2 y2
  if {$layer eq "M5"} {
    lassign $pin_lane lane_x1 lane_y1 lane_x2 lane_y2
    odb::dbObstruction_create $block $tech_layer {*}[dbu_box [list $x1 $y1 $lane_x1 $pll_y]]
    odb::dbObstruction_create $block $tech_layer {*}[dbu_box [list $lane_x2 $y1 $x2 $pll_y]]
    odb::dbObstruction_create $block $tech_layer {*}[dbu_box [list $x1 $pll_y $x2 $y2]]
  } else {
    odb::dbObstruction_create $block $tech_layer {*}[dbu_box $ring_box]
  }
}

# Cluster pins
# Each cluster pin stands straight below the partition pin that it feeds, so the net drops
# through the south channel on one M5 track.
proc partition_pin_x {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "srf_part"} {
      set box [$iterm getBBox]
      set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  return ""
}
set unmatched {}
foreach cluster {0 1 2 3 4 5 6 7} {
  set span($cluster) {}
  foreach port [ports_matching cl${cluster}_*] {
    set x [partition_pin_x $port]
    if {$x eq ""} {
      lappend unmatched $port
      continue
    }
    place_pin -pin_name $port -layer M5 -location [list $x 0] -pin_size {0.024 0.192} \
      -force_to_die_boundary
    lappend span($cluster) $x
  }
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] cluster pins feed no partition pin directly: [lrange $unmatched 0 9]"
}

# Memory-side pins
# Each 32-bit slice of the load and store beats sits on the north edge above the bank that it
# serves.
foreach cluster {0 1 2 3 4 5 6 7} {
  set low [expr {$cluster * 32}]
  set slice {}
  for {set bit $low} {$bit < $low + 32} {incr bit} {
    lappend slice "mem_ld_data\[$bit\]" "mem_st_data\[$bit\]"
  }
  set xs [lsort -real $span($cluster)]
  place_pins_along $slice M5 north [lindex $xs 0] [lindex $xs end]
}
# The memory handshakes fan out to all eight slices, so they sit above the switch, in the middle
# of the slices' span. The register port sits west of the PLL ring, next to the column.
set handshakes [ports_matching {mem_*} {mem_ld_data* mem_st_data*}]
place_pins_along $handshakes M5 north [expr {$switch_x + 2.0}] [expr {$switch_x + $switch_w - 2.0}]
set register_port [ports_matching {reg_*} {reg_clk}]
place_pins_along $register_port M5 north [expr {$pll_x - $ring - 40.0}] [expr {$pll_x - $ring - 1.0}]

# Logic region
# The control logic (register port, descriptor table and stream control, PLL control, clocks and
# resets) sits in the column below the PLL. Fences of the memory lanes in the north channel made
# global placement diverge (GPL-0305), so the lanes are placed freely for now.
proc fence {name box patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[dbu_box $box]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "fence $name holds no instance"
  }
  report_value "fence_$name" "$members cells"
}
fence control [list [expr {$pll_x - $ring}] $pin_rows_height [expr {$die_w - $pin_rows_height}] \
  [expr {$pll_y - $ring}]] \
  {^u_stream_control\. ^u_reg_port\. ^u_reg_target\. ^u_pll_control\. ^u_core_reset\. ^u_pll_clock ^u_core_clock}

# Sequencer pins on the west edge, at the height of the south channel and u_srf0's logic
place_pins_along [ports_matching seq_*] M4 west 2.0 [expr {$south_channel + 40.0}]

# Clocks, resets and test on the east edge below the ring
set east [ports_matching {*clk* rst_* test_mode scan_en scan_in* scan_out*}]
place_pins_along $east M4 east 2.0 [expr {$pll_y - $ring - 1.0}]

check_pins_placed
report_value die_um [format "%.3f x %.3f" $die_w $die_h]
report_value channels_um [format "west %.3f, A %.3f, B %.3f, C %.3f, D %.3f, E %.3f, north %.3f" \
  $srf0_x [expr {$srf1_x - $srf0_x - $part_w}] [expr {$switch_x - $srf1_x - $part_w}] \
  [expr {$srf2_x - $switch_x - $switch_w}] [expr {$srf3_x - $srf2_x - $part_w}] \
  [expr {$pll_x - $ring - $srf3_x - $part_w}] $north_channel]
report_cells
write_stage
