# Cells off the blocks, beside their nets
# Global placement ends with some cells still over the partitions, and repair puts buffers at the
# Steiner points of long nets, many of them over a partition. The legalizer then moves each to the
# nearest free site, whatever its nets: run kangaroo_srf-route-11 had 1,501 cells over a block
# after global placement and 5,342 after repair, and one of the switch's write-back bits to u_srf3
# ran from the switch's east edge through the channel west of it and the south channel under
# u_srf1 before it turned east (setup -264.7 ps in route-12). Before each legalization, each such
# cell moves to the free point that costs its nets least, where a connection whose horizontal part
# would cross a block pays for the way round it, through the channel above or below.

# Obstacles: the blocks and the hard placement blockages, in database units
proc off_block_obstacles {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $obstacles
}

proc off_block_inside {x y obstacles} {
  foreach box $obstacles {
    lassign $box x1 y1 x2 y2
    if {$x > $x1 && $x < $x2 && $y > $y1 && $y < $y2} {
      return $box
    }
  }
  return {}
}

# Wire length between two points. A horizontal run cannot cross a block, since the top's only layer
# over the partitions, M7, is vertical, so a connection whose x span enters a block runs its
# horizontal part in the channel above or below it, and pays the way there and back where neither
# point reaches that channel.
proc off_block_distance {x1 y1 x2 y2 obstacles} {
  set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
  set detour 0
  set left [expr {min($x1, $x2)}]
  set right [expr {max($x1, $x2)}]
  set low [expr {min($y1, $y2)}]
  set high [expr {max($y1, $y2)}]
  foreach box $obstacles {
    lassign $box bx1 by1 bx2 by2
    if {$right <= $bx1 || $left >= $bx2 || $low <= $by1 || $high >= $by2} {
      continue
    }
    set above [expr {2 * ($by2 - $high)}]
    set below [expr {2 * ($low - $by1)}]
    set detour [expr {max($detour, min($above, $below))}]
  }
  return [expr {$length + $detour}]
}

# The points that a cell connects to: other cells' centres, block pins and ports, on nets of up to
# 40 pins
proc off_block_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set owner [$other getInst]
      if {$owner eq $inst} {
        continue
      }
      if {[[$owner getMaster] isBlock]} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend points [list $x $y]
          continue
        }
      }
      set box [$owner getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  return $points
}

# The sum of squared connection lengths, so that a chain of buffers across a block spreads along
# its way rather than gathering at one end: with plain lengths every point of the way costs the
# same.
proc off_block_cost {x y points obstacles} {
  set cost 0.0
  foreach point $points {
    lassign $point px py
    set cost [expr {$cost + double([off_block_distance $x $y $px $py $obstacles]) ** 2}]
  }
  return $cost
}

# A point 1 um outside each edge of the obstacle that holds it, in the core and outside every
# obstacle
proc off_block_candidates {x y obstacles core margin} {
  set box [off_block_inside $x $y $obstacles]
  if {$box eq {}} {
    return [list [list $x $y]]
  }
  lassign $box x1 y1 x2 y2
  set candidates {}
  foreach point [list [list [expr {$x1 - $margin}] $y] [list [expr {$x2 + $margin}] $y] \
                      [list $x [expr {$y1 - $margin}]] [list $x [expr {$y2 + $margin}]]] {
    lassign $point px py
    if {$px < [$core xMin] + $margin || $px > [$core xMax] - $margin ||
        $py < [$core yMin] + $margin || $py > [$core yMax] - $margin} {
      continue
    }
    if {[off_block_inside $px $py $obstacles] ne {}} {
      continue
    }
    lappend candidates $point
  }
  return $candidates
}

# The median box of the points in x and y: the place where the sum of plain lengths is least
proc off_block_median {values} {
  set values [lsort -integer $values]
  set n [llength $values]
  return [list [lindex $values [expr {($n - 1) / 2}]] [lindex $values [expr {$n / 2}]]]
}

proc place_off_blocks {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set margin [expr {round(1.0 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set obstacles [off_block_obstacles]
  set movers {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[off_block_inside $x $y $obstacles] ne {}} {
      lappend movers $inst
    }
  }
  # Three rounds, since the neighbours in a chain of such cells move too
  for {set round 0} {$round < 3} {incr round} {
    foreach inst $movers {
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set points [off_block_points $inst]
      if {$points eq {}} {
        set candidates [off_block_candidates $x $y $obstacles $core $margin]
      } else {
        lassign [off_block_median [lmap point $points {lindex $point 0}]] mx1 mx2
        lassign [off_block_median [lmap point $points {lindex $point 1}]] my1 my2
        set ix [expr {min(max($x, $mx1), $mx2)}]
        set iy [expr {min(max($y, $my1), $my2)}]
        set n [llength $points]
        set mean_x [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / double($n))}]
        set mean_y [expr {round([tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / double($n))}]
        set candidates [concat [off_block_candidates $mean_x $mean_y $obstacles $core $margin] \
                               [off_block_candidates $ix $iy $obstacles $core $margin] \
                               [off_block_candidates $x $y $obstacles $core $margin]]
      }
      set best {}
      set best_cost {}
      foreach candidate $candidates {
        lassign $candidate cx cy
        set cost [expr {$points eq {} ? abs($cx - $x) + abs($cy - $y) : [off_block_cost $cx $cy $points $obstacles]}]
        if {$best_cost eq {} || $cost < $best_cost} {
          set best $candidate
          set best_cost $cost
        }
      }
      if {$best eq {}} {
        error "no free point for [$inst getName] at [expr {$x / double($margin)}] [expr {$y / double($margin)}]"
      }
      lassign $best cx cy
      $inst setLocation [expr {$cx - [$box getDX] / 2}] [expr {$cy - [$box getDY] / 2}]
    }
  }
  puts "cells moved off the blocks beside their nets: [llength $movers]"
  return [llength $movers]
}
