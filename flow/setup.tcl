# Session setup shared by every stage: views, corners, constraints, parasitics and reports

set level $::env(LEVEL)
set stage $::env(STAGE)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set build_dir $::env(BUILD)/$level
set report_file $build_dir/reports/$stage.rpt
set partitions {srf_part cs_switch}
file mkdir $build_dir/reports
file delete -force $report_file

set_thread_count $::env(THREADS)

set vt_tags {}
foreach vt $::env(ASAP7_USE_VT) {
  lappend vt_tags [string map {VT ""} $vt]
}
set primary_vt [lindex $vt_tags 0]

# Macro views by corner
# The fakeram and the PLL have a typical view only, which stands in at both corners.
proc macro_libs {corner} {
  global level partitions build_dir
  set libs {}
  if {$level eq "srf_part"} {
    lappend libs $::lib_dir/fakeram_256x128.lib
  }
  if {$level eq "kangaroo_srf"} {
    foreach part $partitions {
      lappend libs $::env(BUILD)/$part/views/${part}_$corner.lib
    }
    set pattern [dict get {slow {ss|slow|wc} typical {tt|typ} fast {ff|fast|bc}} $corner]
    set pll [lsearch -all -inline -regexp [glob -nocomplain views/srf_pll_*.lib] "_($pattern|tt|typ)"]
    set match [lsearch -inline -regexp $pll "_($pattern)"]
    if {$match eq ""} {
      set match [lindex $pll 0]
    }
    if {$match eq ""} {
      error "no Liberty view of srf_pll in views/"
    }
    lappend libs $match
  }
  return $libs
}

# Cell views by corner
# A block's timing views are written one corner a session, so the session may load one corner.
# OpenSTA passes no rising edge through an ICG whose SE is held at 1, which in scan shift leaves
# every register behind the top's lock gate untimed. The top therefore reads the sequential cells
# from run-time copies without that arc's condition (flow/signoff_checks.mk), as sign-off does.
set sequential_dir $lib_dir
if {$level eq "kangaroo_srf"} {
  set sequential_dir $::env(BUILD)/checks/liberty
}
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
  set corners $::env(CORNERS)
}
define_corners {*}$corners
foreach corner $corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_tags {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_${family}_${vt}VT_${code}_nldm_${date}.lib.gz
    }
    read_liberty -corner $corner $sequential_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
  }
  foreach lib [macro_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Physical views, for the stage that starts from the netlist
proc read_physical_views {} {
  global platform_dir vt_tags level partitions
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  if {$level eq "srf_part"} {
    read_lef $platform_dir/lef/fakeram_256x128.lef
  }
  if {$level eq "kangaroo_srf"} {
    foreach part $partitions {
      read_lef $::env(BUILD)/$part/views/$part.lef
    }
    read_lef views/srf_pll.lef
  }
}

proc read_constraints {} {
  global level
  read_sdc constraints/${level}_$::env(MODE).sdc
}

# The top's clock trunk as extracted, in kohm/um and fF/um (flow/kangaroo_srf/cts.tcl)
set trunk_resistance 1.5e-2
set trunk_capacitance 1.55e-1

# Parasitic estimates
# The platform's clock wire is an average of 51 ohm/um. The trees are built on M5 in a partition
# and on M6 at the top, so the estimate takes that layer.
proc set_parasitics {} {
  global platform_dir level
  source $platform_dir/setRC.tcl
  if {$level eq "kangaroo_srf"} {
    # The platform gives M8 and M9 no resistance, which stops power analysis (PSM-0021).
    set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-1
    set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-1
    set_wire_rc -clock -layer M6
    # The top's nets are mostly long ones across the partitions on M6 and M7 and along the
    # channels, where the platform's average of 32 ohm/um put 130 ps on each 100 um stage.
    set_wire_rc -signal -layers {M4 M5 M6 M7}
  } else {
    set_wire_rc -clock -layer M5
  }
}

# Routing layers: M1 to M6 in a partition and M1 to M7 at the top
# The global router copies a block's obstruction on the layer below the top routing layer onto
# the top layer, taking vias down there as impossible. The partitions obstruct M6 over their
# SRAM rows, so with M7 on top the router saw no M7 over the rows and reported 35,000 overflows
# there, although the top's M7 crosses them freely. The top therefore names M8 as its top layer
# with no capacity, and the detailed router stops at M7.
# Over a partition's logic M6 is the top's only horizontal layer, and with the usual 25% taken off
# it the global router left a few nets straight across an SRAM row, where it has no capacity on
# any horizontal layer either. The detailed router has no legal track there and kept them as M6
# shorts with the partitions' VSS straps (run kangaroo_srf-route-4), so M6 keeps its full capacity.
proc set_level_routing_layers {clock_layers} {
  global level
  if {$level eq "kangaroo_srf"} {
    set_routing_layers -signal M2-M8 -clock $clock_layers
    set_global_routing_layer_adjustment M2-M7 0.25
    set_global_routing_layer_adjustment M6 0.0
    set_global_routing_layer_adjustment M8 1.0
  } else {
    set_routing_layers -signal M2-M6 -clock $clock_layers
    set_global_routing_layer_adjustment M2-M6 0.25
  }
}

proc set_placement_layers {} {
  global level
  set_level_routing_layers [expr {$level eq "kangaroo_srf" ? "M4-M7" : "M4-M6"}]
}

# The detailed router takes its layers from the same setting, so the top drops M8 before it.
proc set_detailed_route_layers {} {
  if {$::level eq "kangaroo_srf"} {
    set_routing_layers -signal M2-M7 -clock M6-M7
  }
}

set place_density 0.55

proc ports_in_bus {bus} {
  set bterms {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$bus\\\[*" [$bterm getName]]} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# At the top, repair puts buffers along long nets, some of them over a partition up to 110 um
# from the nearest channel, where the legalizer's default search does not reach (DPL-0036). Each
# such cell first moves beside its nets (flow/off_blocks.tcl).
if {$level eq "kangaroo_srf"} {
  source flow/off_blocks.tcl
  rename detailed_placement stock_detailed_placement
  proc detailed_placement {args} {
    place_off_blocks
    stock_detailed_placement -max_displacement {100 120} {*}$args
  }
}

proc load_stage {} {
  read_db $::env(INPUT)
  # Cells the flow leaves alone, as in synthesis
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
  read_constraints
  set_parasitics
}

# Cells added by the stage join the supplies before the database is written.
proc write_stage {} {
  if {[llength [[ord::get_db_block] getGlobalConnects]] > 0} {
    global_connect
  }
  write_db $::env(OUTPUT)
}

# Reports
proc report_value {key value} {
  set out [open $::report_file a]
  puts $out [format "%-24s %s" $key $value]
  close $out
  puts [format "REPORT %-24s %s" $key $value]
}

# Slack in the library's time unit, reported in ns
proc ns {value} {
  return [format %.3f [expr {$value / [sta::time_sta_ui 1e-9]}]]
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

# Cell counts by threshold voltage, with taps and fill left out
proc report_cells {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cells 0
  set area 0.0
  set macro_area 0.0
  set flops 0
  set scan_flops 0
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $size}]
      continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      continue
    }
    incr cells
    set area [expr {$area + $size}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
    regexp {_ASAP7_75t_(\w+)$} $name -> vt
    dict incr counts $vt
  }
  report_value cells $cells
  report_value cell_area_um2 [format %.1f $area]
  report_value macro_area_um2 [format %.1f $macro_area]
  report_value flops "$flops ($scan_flops scan)"
  dict for {vt count} $counts {
    report_value vt_$vt [format "%d %.1f%%" $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  set taps 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      set master [$inst getMaster]
      set taps [expr {$taps + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
  }
  report_value utilization [format %.1f%% [expr {100.0 * ($area + $macro_area + $taps) / [core_area]}]]
}

proc report_timing_summary {} {
  report_value setup_wns_ns [ns [sta::worst_slack -max -corner slow]]
  report_value setup_tns_ns [ns [sta::total_negative_slack -max -corner slow]]
  report_value hold_wns_ns [ns [sta::worst_slack -min -corner fast]]
  report_value hold_wns_slow_ns [ns [sta::worst_slack -min -corner slow]]
  report_value setup_failing [sta::endpoint_violation_count max]
  report_value hold_failing [sta::endpoint_violation_count min]
}

# Global route with its overflow, whole and by layer, in the report
proc global_route_report {name args} {
  utl::teeStringBegin
  global_route -allow_congestion -verbose -congestion_report_file $::build_dir/reports/$name.congestion.rpt \
    {*}$args
  set log [utl::teeStringEnd]
  set found 0
  foreach line [split $log \n] {
    if {[regexp {^\s*(M\d+|Total)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)} $line \
           -> layer resource demand usage horizontal vertical overflow]} {
      report_value "overflow_$layer" "$overflow (usage $usage%)"
      set found 1
    }
  }
  if {!$found} {
    error "no overflow table in the global route log"
  }
}

proc report_paths {name count} {
  report_checks -scenes slow -path_delay max -group_path_count $count -format end \
    > $::build_dir/reports/$name.paths
  report_checks -scenes slow -path_delay max -group_path_count 3 -fields {fanout cap slew} \
    -digits 1 >> $::build_dir/reports/$name.paths
  report_checks -scenes fast -path_delay min -group_path_count 3 -digits 1 \
    >> $::build_dir/reports/$name.paths
}
