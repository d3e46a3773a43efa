# Top power: taps, the grid of the channels and the column, M7 straps onto the partitions' M6
# pins, an M8/M9 mesh for the bumps, VDDPLL on M8/M9 over the PLL, and bumps on its M9 VSS straps

source flow/setup.tcl
load_stage

# Taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_$primary_vt \
  -endcap_master TAPCELL_ASAP7_75t_$primary_vt -halo_width_x 1.08 -halo_width_y 0.54

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
add_global_connection -net VDDPLL -inst_pattern {^u_pll$} -pin_pattern {^VDDPLL$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The mesh stays out of the PLL and its ring, so no VDD or VSS strap crosses the PLL's own
# VDDPLL straps. M8 and M9 are blocked there while pdngen runs.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pll [$block findInst u_pll]
set pll_box [$pll getBBox]
set ring [expr {round(8.0 * $dbu)}]
set ring_box [list [expr {[$pll_box xMin] - $ring}] [expr {[$pll_box yMin] - $ring}] \
  [expr {[$pll_box xMax] + $ring}] [expr {[$pll_box yMax] + $ring}]]
set mesh_blocks {}
foreach layer {M8 M9} {
  lappend mesh_blocks [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$ring_box]
}

# The partitions leave their M6 open between their own straps, which are the block's power pins.
# The channel grid's M6 straps are kept off them while pdngen runs, since they would fall between
# and across the partitions' straps of the other rail.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {srf_part cs_switch}} {
    set box [$inst getBBox]
    lappend mesh_blocks [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Channel and column grid, then the mesh
# M6-M7 vias need a cut pitch of 0.078 um (V6 spacing) and M8-M9 vias 0.114 um. Bumps of a rail
# are at most 50 um apart, so the M9 straps of each rail repeat every 25 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 0.8 -pitch 12.5 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their M6 power pins take the M7 straps above them.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {srf_part cs_switch} \
  -halo {0 0 0 0}
add_pdn_stripe -grid partitions -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid partitions -layers {M7 M8}

pdngen

foreach obstruction $mesh_blocks {
  odb::dbObstruction_destroy $obstruction
}

# PLL supplies
# VDDPLL comes from its own bumps, which land on the PLL's M9 VDDPLL straps, so those straps are
# the net's pins and it has no other metal. The PLL's M8 VSS straps are carried west across the
# ring to the nearest core VSS strap on M9 and joined there by V8 cuts every 0.2 um, which
# clears the cut spacing of 0.097 um.
set vddpll [$block findNet VDDPLL]
$vddpll setSpecial
set bterm [odb::dbBTerm_create $vddpll VDDPLL]
$bterm setSigType POWER
$bterm setIoType INOUT
set vss [$block findNet VSS]
if {[$pll getOrient] ne "R0"} {
  error "the PLL supply straps are taken for an R0 PLL"
}
lassign [$pll getOrigin] pll_x pll_y
# The PLL's own VSS also lands on bumps, on its M9 VSS straps: fed only over the M8 joins across the
# ring, its straps read 62.8 mV (9.0%) of drop in sign-off (run kangaroo_srf-route-3).
set vss_bterm [$block findBTerm VSS]
if {$vss_bterm eq "NULL"} {
  error "VSS has no pins from the grid"
}
set pll_vss_pins 0
set pll_straps {}
foreach {net_name pin_name} {VDDPLL VDDPLL VSS VSS} {
  foreach mpin [[[$pll getMaster] findMTerm $pin_name] getMPins] {
    foreach shape [$mpin getGeometry] {
      set box [list [expr {$pll_x + [$shape xMin]}] [expr {$pll_y + [$shape yMin]}] \
        [expr {$pll_x + [$shape xMax]}] [expr {$pll_y + [$shape yMax]}]]
      set layer [[$shape getTechLayer] getName]
      if {$net_name eq "VDDPLL" && $layer eq "M9"} {
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin [$shape getTechLayer] {*}$box
        $pin setPlacementStatus FIRM
      }
      if {$net_name eq "VSS" && $layer eq "M8"} {
        lappend pll_straps $box
      }
      if {$net_name eq "VSS" && $layer eq "M9"} {
        set pin [odb::dbBPin_create $vss_bterm]
        odb::dbBox_create $pin [$shape getTechLayer] {*}$box
        $pin setPlacementStatus FIRM
        incr pll_vss_pins
      }
    }
  }
}

set core_straps {}
foreach swire [$vss getSWires] {
  foreach wire [$swire getWires] {
    set layer [$wire getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M9" && [$wire xMax] < [lindex $ring_box 0]} {
      lappend core_straps $wire
    }
  }
}
set via [[ord::get_db_tech] findVia VIA89]
set m8 [[ord::get_db_tech] findLayer M8]
set cut_pitch [expr {round(0.2 * $dbu)}]
set joins 0
foreach strap $pll_straps {
  lassign $strap x1 y1 x2 y2
  set best ""
  foreach core $core_straps {
    if {[$core yMin] <= $y1 && [$core yMax] >= $y2 && ($best eq "" || [$core xMax] > [$best xMax])} {
      set best $core
    }
  }
  if {$best eq ""} {
    continue
  }
  set swire [odb::dbSWire_create $vss ROUTED]
  odb::dbSBox_create $swire $m8 [$best xMin] $y1 $x1 $y2 STRIPE
  for {set x [expr {[$best xMin] + $cut_pitch / 2}]} {$x < [$best xMax]} {incr x $cut_pitch} {
    for {set y [expr {$y1 + $cut_pitch / 2}]} {$y < $y2} {incr y $cut_pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
  incr joins
}
if {$joins == 0} {
  error "the PLL's VSS is joined to the core grid nowhere"
}
report_value pll_vss_joins $joins
if {$pll_vss_pins == 0} {
  error "no M9 VSS strap of the PLL became a pin"
}
report_value pll_vss_pins $pll_vss_pins

foreach net {VDD VSS VDDPLL} {
  check_power_grid -net $net
}

report_cells
write_stage
