# Floorplan and scan targets of one level, read from its placed database and the flow settings
# that the database records. Run by scripts/check_floorplan.sh, which passes LEVEL, DB and, for a
# DEF, LEFS.

set failures {}

proc fail {message} {
    global failures
    lappend failures $message
    puts "FAIL $message"
}

proc pass {message} {
    puts "pass $message"
}

# Passes a group of checks that began when the failure count was "before", with its summary.
proc pass_if_clean {before message} {
    if {[llength $::failures] == $before} {
        pass $message
    }
}

proc need_env {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL $name is not set"
        exit 1
    }
    return $::env($name)
}

# Inputs
set level [need_env LEVEL]
set database [need_env DB]
if {![file isfile $database]} {
    puts "FAIL missing input $database"
    exit 1
}
if {$level ni {kangaroo_srf srf_part cs_switch}} {
    puts "FAIL unknown level $level"
    exit 1
}

if {[file extension $database] eq ".def"} {
    foreach lef [split [need_env LEFS]] {
        if {$lef eq ""} continue
        if {![file isfile $lef]} {
            puts "FAIL missing input $lef"
            exit 1
        }
        read_lef $lef
    }
    read_def $database
} else {
    read_db $database
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "FAIL $database holds no design"
    exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc fmt {value} {
    return [format %.2f [um $value]]
}

# Targets of the specification
set utilization_target [dict create srf_part 52.0 cs_switch 50.0]
set utilization_tolerance 2.0
set channel_limit 12.0
set keep_out 8.0
set chain_limit 1500
set top_layer [expr {$level eq "kangaroo_srf" ? "M7" : "M6"}]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
if {[$core dx] == 0 || [$core dy] == 0} {
    puts "FAIL $database has no core area"
    exit 1
}
puts "$level: die [fmt [$die dx]] x [fmt [$die dy]] um, core [fmt [$core dx]] x [fmt [$core dy]] um"

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc box_text {box} {
    return "([fmt [$box xMin]] [fmt [$box yMin]]) ([fmt [$box xMax]] [fmt [$box yMax]])"
}

proc overlaps {a b} {
    return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Macros inside the core, apart, and placed
set boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
        fail "macro $name is not placed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name [box_text $box] leaves the core [box_text $core]"
    }
    foreach {other other_box} $boxes {
        if {[overlaps $box $other_box]} {
            fail "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# Routing layers
# set_routing_layers records the flow's signal and clock layers in the database.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
proc layer_name {level} {
    set layer [$::tech findRoutingLayer $level]
    return [expr {$layer eq "NULL" ? "none" : [$layer getName]}]
}
set signal_top [$block getMaxRoutingLayer]
set clock_top [$block getMaxLayerForClock]
if {$signal_top <= 0} {
    fail "the database records no routing layers"
} elseif {$signal_top != $top_level} {
    fail "signals route up to [layer_name $signal_top], the level routes on M1 to $top_layer"
} elseif {$clock_top > $top_level} {
    fail "clocks route up to [layer_name $clock_top], above $top_layer"
} else {
    pass "signals route on M1 to [layer_name $signal_top], clocks up to [layer_name $clock_top]"
}
# Supply pins are the bumps' landing straps on M8 and M9, which the routing layers don't cover.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "pin [$bterm getName] is on [$layer getName], above $top_layer"
            }
        }
    }
}

# Pin sides
# Each port's edge is the die edge that its shape touches.
proc pin_edge {bterm} {
    set die $::die
    set edges {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] <= [$die yMin]} { lappend edges south }
            if {[$box yMax] >= [$die yMax]} { lappend edges north }
            if {[$box xMin] <= [$die xMin]} { lappend edges west }
            if {[$box xMax] >= [$die xMax]} { lappend edges east }
        }
    }
    set edges [lsort -unique $edges]
    return [expr {[llength $edges] == 1 ? $edges : "none"}]
}

proc pin_layers {bterm} {
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
        }
    }
    return [lsort -unique $layers]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rules: {pattern allowed-edges ...}, first match wins; a port that no pattern matches fails.
proc check_sides {rules} {
    set before [llength $::failures]
    set counts [dict create]
    foreach bterm [$::block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set edge [pin_edge $bterm]
        set allowed ""
        foreach {pattern edges} $rules {
            if {[string match $pattern $name]} {
                set allowed $edges
                break
            }
        }
        if {$allowed eq ""} {
            fail "port $name belongs to no pin group of the floorplan"
            continue
        }
        if {$edge eq "none"} {
            fail "port $name is not on one die edge"
        } elseif {$edge ni $allowed} {
            fail "port $name is on the $edge edge, its group goes on [join $allowed { or }]"
        }
        if {$edge in {north south} && $::level ne "kangaroo_srf" && [pin_layers $bterm] ne "M5"} {
            fail "port $name on the $edge edge is on [pin_layers $bterm], not M5"
        }
        dict incr counts $edge
    }
    pass_if_clean $before "pins by edge: $counts"
}

# Utilization
# Cells, taps and macros over the core, as sign-off's placement figures count them.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] in {CORE_SPACER}} continue
        if {[string match -nocase *fill* [$master getName]] || [string match -nocase *decap* [$master getName]]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

proc is_routed {block} {
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# The block whose utilization the targets hold: this one if it is placed only, else the placed
# database that PLACED names, or "" with a failure
proc placed_block {} {
    if {![is_routed $::block]} {
        return $::block
    }
    puts "routed utilization [format %.1f [utilization $::block]]%"
    if {![info exists ::env(PLACED)] || $::env(PLACED) eq ""} {
        fail "$::database is routed, and no placed database (PLACED) gives the utilization at placement"
        return ""
    }
    if {![file isfile $::env(PLACED)]} {
        fail "missing input $::env(PLACED)"
        return ""
    }
    set placed [odb::dbDatabase_create]
    odb::read_db $placed $::env(PLACED)
    set block [[$placed getChip] getBlock]
    set die [$block getDieArea]
    if {[$block getName] ne $::level || [$die dx] != [$::die dx] || [$die dy] != [$::die dy]} {
        fail "placed database $::env(PLACED) holds [$block getName] on a die of [fmt [$die dx]] x [fmt [$die dy]] um, not this design"
        return ""
    }
    if {[is_routed $block]} {
        fail "placed database $::env(PLACED) is routed"
        return ""
    }
    return $block
}

# Scan chains
# Each scan flop's SI is traced back through buffers, inverters and lockup latches to the flop,
# port or block pin that feeds it. Chains exist once one flop is fed by another.
proc is_buffer {master} {
    return [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]
}

proc is_flop {master} {
    return [regexp {^(SDF|DFF)} [$master getName]]
}

proc is_latch {master} {
    return [regexp {^(DLL|DHL)} [$master getName]]
}

proc input_iterm {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        foreach candidate [$inst getITerms] {
            if {[$candidate isInputSignal]} { return $candidate }
        }
    }
    return $iterm
}

# The driver of a net: {port NAME}, {inst INSTANCE PIN} or {none}.
proc driver_of {net} {
    if {$net eq "NULL"} { return {none} }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst] [[$iterm getMTerm] getName]] }
    }
    return {none}
}

proc scan_source {iterm} {
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of [$iterm getNet]]
        if {[lindex $driver 0] ne "inst"} { return $driver }
        set inst [lindex $driver 1]
        set master [$inst getMaster]
        if {[is_buffer $master]} {
            set iterm [input_iterm $inst A]
        } elseif {[is_latch $master]} {
            set iterm [input_iterm $inst D]
        } else {
            return $driver
        }
    }
    return {none}
}

# The clock source of a flop: the port, or the pin of a mux or macro, behind buffers and clock gates.
proc clock_source {inst} {
    set iterm [$inst findITerm CLK]
    for {set step 0} {$step < 64} {incr step} {
        set driver [driver_of [$iterm getNet]]
        if {[lindex $driver 0] ne "inst"} { return [lindex $driver 1] }
        lassign $driver kind driver_inst pin
        set master [$driver_inst getMaster]
        if {[is_buffer $master]} {
            set iterm [input_iterm $driver_inst A]
        } elseif {[string match ICG* [$master getName]]} {
            set iterm [$driver_inst findITerm CLK]
        } else {
            return "[$driver_inst getName]/$pin"
        }
    }
    return unknown
}

proc check_chains {} {
    set flops {}
    set previous [dict create]
    set heads {}
    foreach inst [$::block getInsts] {
        set si [$inst findITerm SI]
        if {$si eq "NULL" || ![is_flop [$inst getMaster]]} continue
        lappend flops $inst
        set source [scan_source $si]
        if {[lindex $source 0] eq "inst"} {
            set from [lindex $source 1]
            if {[is_flop [$from getMaster]] && [$from findITerm SI] ne "NULL"} {
                dict set previous $inst $from
                continue
            }
            if {[[$from getMaster] isBlock]} {
                lappend heads $inst
            }
        } elseif {[lindex $source 0] eq "port"} {
            lappend heads $inst
        }
    }
    if {![dict size $previous]} {
        puts "note: [llength $flops] scan flops, no chain stitched yet; chain length and clock rules wait for the stitch"
        return
    }

    set next [dict create]
    dict for {inst from} $previous {
        if {[dict exists $next $from]} {
            fail "flops [[dict get $next $from] getName] and [$inst getName] share the scan output of [$from getName]"
        }
        dict set next $from $inst
    }
    set before [llength $::failures]
    set longest 0
    set on_chain 0
    set count 0
    foreach head $heads {
        set length 0
        set inst $head
        while {1} {
            incr length
            if {$length > [llength $flops]} {
                fail "the chain from [$head getName] loops"
                break
            }
            set source [clock_source $inst]
            if {$source eq "ref_clk"} {
                fail "flop [$inst getName] on clk_ref is on the chain from [$head getName]"
            }
            if {![dict exists $next $inst]} break
            set inst [dict get $next $inst]
        }
        incr count
        incr on_chain $length
        set longest [expr {max($longest, $length)}]
        if {$length > $::chain_limit} {
            fail "the chain from [$head getName] holds $length flops, over $::chain_limit"
        }
    }
    if {$on_chain < [dict size $previous]} {
        fail "[expr {[dict size $previous] - $on_chain + $count}] stitched flops lie on no chain from a port or block pin"
    }
    pass_if_clean $before "$count chains, longest $longest flops, $on_chain of [llength $flops] scan flops stitched"
}

# Levels
# The utilization targets are those of the placed design at RTL freeze, which fixed the outlines,
# so a routed database is held to them by its placed one, before the tree and hold cells.
if {$level in {srf_part cs_switch}} {
    set target [dict get $utilization_target $level]
    set placed [placed_block]
    if {$placed ne ""} {
        set measured [utilization $placed]
        set where [expr {$placed eq $block ? "" : " at placement"}]
        if {abs($measured - $target) <= $utilization_tolerance} {
            pass "utilization$where [format %.1f $measured]% (target $target% +/- $utilization_tolerance)"
        } else {
            fail "utilization$where [format %.1f $measured]% is off the target of $target% by more than $utilization_tolerance points"
        }
    }

    # The mirrored copies must land on the M5 grid.
    set pitch [expr {round(0.048 * $dbu)}]
    if {[$die dx] % $pitch == 0} {
        pass "width [fmt [$die dx]] um is a whole number of M5 pitches"
    } else {
        fail "width [fmt [$die dx]] um is not a whole number of M5 pitches (0.048 um)"
    }

}

proc clock_pin_north {} {
    set clock_pin [$::block findBTerm clk]
    if {$clock_pin eq "NULL"} {
        fail "no clk port"
        return ""
    }
    if {[pin_edge $clock_pin] ne "north"} {
        fail "clk is on the [pin_edge $clock_pin] edge, not the north edge"
        return ""
    }
    return [lindex [pin_center $clock_pin] 0]
}

if {$level eq "srf_part"} {
    check_sides {
        clk {north}
        sw* {east}
        lane* {south}
        mem* {south}
        cmd_* {south}
        rst_n {south}
        scan_* {south}
        test_mode {south}
    }

    # Eight SRAMs in a row along the north edge, as mirrored pairs facing shared pin channels.
    set rams {}
    foreach inst $macros {
        if {[master_of $inst] eq "fakeram_256x128"} { lappend rams [list [[$inst getBBox] xMin] $inst] }
    }
    if {[llength $rams] != 8} {
        fail "[llength $rams] fakeram_256x128, the partition holds 8"
    } else {
        set before [llength $failures]
        set index 0
        foreach entry [lsort -integer -index 0 $rams] {
            set inst [lindex $entry 1]
            set want [expr {$index % 2 == 0 ? "MY" : "R0"}]
            if {[$inst getOrient] ne $want} {
                fail "SRAM [$inst getName], number $index from the west, is [$inst getOrient], not $want"
            }
            set gap [expr {[$core yMax] - [[$inst getBBox] yMax]}]
            if {[um $gap] > $channel_limit} {
                fail "SRAM [$inst getName] is [fmt $gap] um below the north edge of the core"
            }
            incr index
        }
        pass_if_clean $before "SRAM row in MY/R0 pairs along the north edge"

        # Nothing but the clock crosses the SRAM row: clk stands over a pair's pin channel,
        # and the switch pins lie below the row.
        set ordered [lsort -integer -index 0 $rams]
        set x [clock_pin_north]
        if {$x ne ""} {
            set over 0
            foreach {west east} $ordered {
                if {$x > [[[lindex $west 1] getBBox] xMax] && $x < [[[lindex $east 1] getBBox] xMin]} { set over 1 }
            }
            if {$over} {
                pass "clk over a pin channel at x [fmt $x] um"
            } else {
                fail "clk at x [fmt $x] um is over no pin channel of the SRAM row"
            }
        }
        set row_bottom [tcl::mathfunc::min {*}[lmap entry $ordered {[[lindex $entry 1] getBBox] yMin}]]
        foreach bterm [$block getBTerms] {
            if {[string match sw* [$bterm getName]] && [[$bterm getBBox] yMax] > $row_bottom} {
                fail "switch pin [$bterm getName] is beside the SRAM row"
            }
        }
    }
    check_chains
}

if {$level eq "cs_switch"} {
    check_sides {
        clk {north}
        lane0_* {west}
        lane1_* {west}
        lane2_* {west}
        lane3_* {west}
        lane4_* {east}
        lane5_* {east}
        lane6_* {east}
        lane7_* {east}
        cmd_* {south}
        stall {south}
        cw_count* {south}
        busy* {south}
        rst_n {south}
        scan_* {south}
        test_mode {south}
    }
    if {[llength $macros]} {
        fail "the switch holds [llength $macros] macros, the plan gives it none"
    }
    clock_pin_north
    check_chains
}

if {$level eq "kangaroo_srf"} {
    # Blocks in their places
    set placed [dict create]
    foreach inst $macros {
        dict set placed [$inst getName] $inst
    }
    set expected {u_srf0 {srf_part R0} u_srf1 {srf_part R0} u_switch {cs_switch R0} u_srf2 {srf_part MY} u_srf3 {srf_part MY} u_pll {srf_pll R0}}
    foreach {name want} $expected {
        lassign $want master orient
        if {![dict exists $placed $name]} {
            fail "no placed block $name ($master)"
            continue
        }
        set inst [dict get $placed $name]
        if {[master_of $inst] ne $master} {
            fail "$name is [master_of $inst], not $master"
        }
        if {[$inst getOrient] ne $orient} {
            fail "$name is [$inst getOrient], not $orient"
        } else {
            pass "$name $master $orient at [box_text [$inst getBBox]]"
        }
    }
    if {[dict size $placed] != 6} {
        fail "the top holds [dict size $placed] macros, the floorplan places 6"
    }
    set row {u_srf0 u_srf1 u_switch u_srf2 u_srf3}
    foreach name $row {
        if {![dict exists $placed $name]} {
            puts "FAIL the floorplan checks need every block"
            exit 1
        }
    }
    for {set index 1} {$index < [llength $row]} {incr index} {
        set west [[dict get $placed [lindex $row [expr {$index - 1}]]] getBBox]
        set east [[dict get $placed [lindex $row $index]] getBBox]
        if {[$west xMax] > [$east xMin]} {
            fail "[lindex $row $index] is not east of [lindex $row [expr {$index - 1}]]"
        }
    }

    # PLL in the northeast corner with its ring inside the die
    set pll [[dict get $placed u_pll] getBBox]
    set ring [expr {round($keep_out * $dbu)}]
    set ring_box [odb::Rect]
    $ring_box init [expr {[$pll xMin] - $ring}] [expr {[$pll yMin] - $ring}] [expr {[$pll xMax] + $ring}] [expr {[$pll yMax] + $ring}]
    if {[$ring_box xMax] > [$die xMax] || [$ring_box yMax] > [$die yMax]} {
        fail "the PLL's ring [box_text $ring_box] leaves the die"
    }
    if {[um [expr {[$die xMax] - [$ring_box xMax]}]] > $channel_limit || [um [expr {[$die yMax] - [$ring_box yMax]}]] > $channel_limit} {
        fail "the PLL is not in the northeast corner"
    }

    # Keep-out ring
    set inside 0
    foreach inst [$block getInsts] {
        if {[$inst getName] eq "u_pll"} continue
        if {[$inst getPlacementStatus] eq "NONE"} continue
        if {[overlaps [$inst getBBox] $ring_box]} {
            incr inside
            if {$inside <= 10} {
                fail "[$inst getName] ([master_of $inst]) lies in the PLL's 8 um ring"
            }
        }
    }
    if {$inside == 0} {
        pass "PLL ring [box_text $ring_box] holds no cell"
    } elseif {$inside > 10} {
        fail "$inside cells in all lie in the PLL's ring"
    }

    # Channels
    # The column under the PLL, as wide as the PLL and its ring, is the top's logic region and
    # the one area that is not a channel. It is an obstacle here like a block.
    set column [odb::Rect]
    $column init [$ring_box xMin] [$die yMin] [$die xMax] [$die yMax]
    puts "note: the PLL column ([fmt [$column xMin]] to [fmt [$column xMax]], [fmt [$column dx]] um wide) is the top's logic region, not a channel"
    set obstacles [list column $column]
    foreach name $row {
        lappend obstacles $name [[dict get $placed $name] getBBox]
    }
    set widest 0.0
    set before [llength $failures]
    foreach name $row {
        set box [[dict get $placed $name] getBBox]
        # nearest obstacle or die edge in each direction, over the block's own span
        set gaps [dict create \
            west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
            south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
        foreach {other other_box} $obstacles {
            if {$other eq $name} continue
            set rows_meet [expr {[$other_box yMin] < [$box yMax] && [$box yMin] < [$other_box yMax]}]
            set columns_meet [expr {[$other_box xMin] < [$box xMax] && [$box xMin] < [$other_box xMax]}]
            if {$rows_meet && [$other_box xMin] >= [$box xMax]} {
                dict set gaps east [expr {min([dict get $gaps east], [$other_box xMin] - [$box xMax])}]
            }
            if {$rows_meet && [$other_box xMax] <= [$box xMin]} {
                dict set gaps west [expr {min([dict get $gaps west], [$box xMin] - [$other_box xMax])}]
            }
            if {$columns_meet && [$other_box yMin] >= [$box yMax]} {
                dict set gaps north [expr {min([dict get $gaps north], [$other_box yMin] - [$box yMax])}]
            }
            if {$columns_meet && [$other_box yMax] <= [$box yMin]} {
                dict set gaps south [expr {min([dict get $gaps south], [$box yMin] - [$other_box yMax])}]
            }
        }
        dict for {side gap} $gaps {
            set widest [expr {max($widest, [um $gap])}]
            if {[um $gap] > $channel_limit} {
                fail "the channel $side of $name is [fmt $gap] um wide, over $channel_limit um"
            }
        }
    }
    pass_if_clean $before "channels at most [format %.2f $widest] um wide"

    # Pins
    check_sides {
        ref_clk {east}
        reg_clk {east}
        test_clk {east}
        rst_*_n {east}
        test_mode {east}
        scan_* {east}
        core_clk_out {east}
        cl* {south}
        seq_* {west}
        mem_* {north}
        reg_* {north}
    }

    # Each cluster's pins lie under its own partition, in cluster order; the north and east groups keep clear of the PLL.
    for {set cluster 0} {$cluster < 8} {incr cluster} {
        set sum 0.0
        set count 0
        foreach bterm [$block getBTerms] {
            if {[string match "cl${cluster}_*" [$bterm getName]]} {
                set sum [expr {$sum + [lindex [pin_center $bterm] 0]}]
                incr count
            }
        }
        if {!$count} {
            fail "no pins of cluster $cluster"
            continue
        }
        set middle [expr {$sum / $count}]
        set partition [[dict get $placed u_srf[expr {$cluster / 2}]] getBBox]
        if {$middle < [$partition xMin] || $middle > [$partition xMax]} {
            fail "cluster $cluster's pins centre at x [fmt $middle] um, outside u_srf[expr {$cluster / 2}]"
        }
        if {$cluster > 0 && $middle <= $last_middle} {
            fail "cluster $cluster's pins are not east of cluster [expr {$cluster - 1}]'s"
        }
        set last_middle $middle
    }
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        lassign [pin_center $bterm] x y
        if {[pin_edge $bterm] eq "north" && $x > [$ring_box xMin]} {
            fail "port $name is not west of the PLL"
        }
        if {[pin_edge $bterm] eq "east" && $y > [$ring_box yMin]} {
            fail "port $name is beside the PLL's ring, not below it"
        }
    }
    check_chains
}

# Verdict
if {[llength $failures]} {
    puts "FLOORPLAN CHECK FAIL $level: [llength $failures] findings"
    exit 1
}
puts "FLOORPLAN CHECK PASS $level"
exit 0
