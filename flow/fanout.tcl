# Buffer trees for the high-fanout data nets (scan enable, resets, wide selects)
#
# repair_design and repair_timing turn a net with thousands of loads into chains of buffers. We
# cut each such net's loads into compact clusters by repeated halving along the longer side,
# give every cluster a buffer at its centre, and repeat on the buffers until the driver sees at
# most max_loads. The tree nets are then left alone by later repair.

# Half-perimeter of the points' bounding box, in DBU
proc cluster_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# A cluster is cut while it has more than max_loads points or spans more than max_span.
proc split_clusters {points max_loads {max_span Inf}} {
  if {[llength $points] <= $max_loads && ([llength $points] < 2 || [cluster_span $points] <= $max_span)} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $max_loads $max_span] \
            [split_clusters [lrange $sorted $half end] $max_loads $max_span]]
}

proc build_fanout_tree {net buffer_master max_loads max_span {root_limit Inf}} {
  set block [ord::get_db_block]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend points [list $iterm $x $y]
    }
  }
  # A tree behind an input port goes on until its top level has at most four buffers, of a
  # stronger buffer: with 14 first-level buffers spread over cs_switch on the port buffer's one
  # net, they saw 520 ps of slew. Only the top levels are cut so fine; cut into fours at every
  # level, the trees took 0.3 points of cs_switch's utilization.
  set ports [$net getBTerms]
  set port_driven [expr {[llength $ports] == 1 && [[lindex $ports 0] getIoType] eq "INPUT"}]
  set upper_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$::primary_vt]
  # Every cluster also spans at most max_span, and a port's tree goes on until its top level does
  # too. At the top a level-1 net of 17 loads, cut by count alone, spanned both channels beside
  # u_srf3 and saw 0.76 ns of slew (run kangaroo_srf-route-4).
  set level 0
  set buffers 0
  set widest 0
  while 1 {
    set count [llength $points]
    set upper [expr {$port_driven && $level > 0 && $count > 4}]
    set spread [expr {$port_driven && $count > 1 && [cluster_span $points] > $max_span}]
    if {$count <= $max_loads && !$upper && !$spread} {
      break
    }
    set limit [expr {$count > $max_loads ? $max_loads : 4}]
    set clusters [split_clusters $points $limit $max_span]

    # Points farther apart than max_span would each keep a buffer of their own, so a level that
    # gains nothing by span is cut by count alone, or ends the tree.
    if {[llength $clusters] == $count} {
      if {$count <= $max_loads && !$upper} {
        break
      }
      set clusters [split_clusters $points $limit]
    }
    set next {}
    set master [expr {$limit == 4 ? $upper_master : $buffer_master}]
    foreach cluster $clusters {
      set widest [expr {max($widest, [cluster_span $cluster])}]
      set xs [lmap point $cluster {lindex $point 1}]
      set ys [lmap point $cluster {lindex $point 2}]
      set x [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}]
      set y [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]
      set name "fanout_[$net getId]_${level}_$buffers"
      set buffer [odb::dbInst_create $block $master $name]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      set branch [odb::dbNet_create $block "${name}_net"]
      foreach point $cluster {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      $branch setDoNotTouch 1
      set input [$buffer findITerm A]
      $input connect $net
      lappend next [list $input $x $y]
      incr buffers
    }
    set points $next
    incr level
  }

  # An input port under case analysis (scan_en) gets no port buffer from repair, so the outside
  # driver would see the tree's top level spread over the block (660 ps of slew in cs_switch). A
  # strong buffer at the centre of the top level drives it instead: placed at the port, on the
  # block's edge, it left 370 ps on the farthest of four top buffers in cs_switch. A cell's tree
  # whose top level has more than root_limit buffers gets one too: at the top, eight registers
  # each drove the 16 buffers of their tree directly, 0.40 ns of slew at SS against 0.32 on every
  # buffer's input, since the tree's nets are left alone by repair (run kangaroo_srf-route-16).
  set rooted [expr {!$port_driven && [llength $points] > $root_limit}]
  if {$port_driven || $rooted} {
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set name "fanout_[$net getId]_[expr {$port_driven ? "port" : "root"}]"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$::primary_vt] $name]
    $buffer setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $buffer setPlacementStatus PLACED
    set top [odb::dbNet_create $block "${name}_net"]
    foreach point $points {
      set iterm [lindex $point 0]
      $iterm disconnect
      $iterm connect $top
    }
    [$buffer findITerm Y] connect $top
    [$buffer findITerm A] connect $net
    $top setDoNotTouch 1
    incr buffers
  }
  $net setDoNotTouch 1
  if {$port_driven || $rooted} {
    set widest [expr {max($widest, [cluster_span $points])}]
  }
  return [list $level $buffers $widest]
}

# Every non-clock net with more than twice max_loads loads gets a tree. Spans are in um.
proc build_fanout_trees {buffer_name max_loads {max_span 150} {root_limit Inf}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $buffer_name]
  set clock_nets {}
  foreach pin [all_registers -clock_pins] {
    lappend clock_nets [get_full_name [get_nets -of_objects $pin]]
  }
  foreach pin [get_pins -quiet -hierarchical */clk] {
    lappend clock_nets [get_full_name [get_nets -of_objects $pin]]
  }
  set clock_nets [lsort -unique $clock_nets]
  set trees {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getName] in $clock_nets} {
      continue
    }
    # A tie cell's net is a constant: repair gives each load a tie cell of its own, where a
    # tree with repeaters left one TIEHIx1 driving 17 of them across the top at 0.65 ns of slew
    # (run kangaroo_srf-route-16).
    set loads 0
    set tie 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        set tie 1
      }
    }
    if {$loads > 2 * $max_loads && !$tie} {
      lappend trees $net $loads
    }
  }
  foreach {net loads} $trees {
    lassign [build_fanout_tree $net $buffer_master $max_loads [expr {round($max_span * $dbu)}] \
      $root_limit] levels buffers widest
    report_value "tree_[$net getName]" [format "%d loads, %d levels, %d buffers, widest net %.1f um" \
      $loads $levels $buffers [expr {double($widest) / $dbu}]]
  }
}
