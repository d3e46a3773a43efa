# A picture of a level's database: IMAGE_MODE density (offscreen GUI) or layout

foreach name {INPUT OUTPUT WIDTH IMAGE_MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
if {![file isfile $::env(INPUT)]} {
  puts "FAIL missing input $::env(INPUT)"
  exit 1
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set mode $::env(IMAGE_MODE)

# Density mode
# Macros, and the cells as a placement density map, without the grid
if {$mode eq "density"} {
  set box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_heatmap Placement ShowLegend 0
  gui::set_display_controls "Heat Maps/Placement Density" visible true
  # WIDTH bounds the longer side of the picture.
  lassign $box x1 y1 x2 y2
  set width [expr {int($::env(WIDTH) * min(1.0, ($x2 - $x1) / ($y2 - $y1)))}]
  save_image -area $box -width $width $::env(OUTPUT)
  exit
}
if {$mode ne "layout"} {
  puts "FAIL unknown IMAGE_MODE $mode (density or layout)"
  exit 1
}

# Layout mode
# Every cell is drawn from its own database: the top's cells, and the partitions' cells and
# SRAMs from the databases in IMAGE_BLOCKS, placed through each copy's orientation. A pixel takes
# the colour of the cells that cover most of it, paler where they cover less. Fill, decap and tap
# cells are left out, so channels and the PLL ring stay light.
set colours {
  empty      {255 255 255}
  ring       {250 196 200}
  pll        {196 30 45}
  sram       {96 96 104}
  srf_part   {52 101 196}
  cs_switch  {36 150 90}
  top        {236 128 24}
  outline    {40 40 40}
}
set width $::env(WIDTH)
set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
set height [expr {int(round(([$die yMax] - [$die yMin]) * $scale))}]
set pixels [expr {$width * $height}]

set block_dbs [dict create]
foreach path [expr {[info exists ::env(IMAGE_BLOCKS)] ? $::env(IMAGE_BLOCKS) : ""}] {
  if {![file isfile $path]} {
    puts "FAIL missing input $path"
    exit 1
  }
  set child_db [odb::dbDatabase_create]
  odb::read_db $child_db $path
  set child [[$child_db getChip] getBlock]
  dict set block_dbs [$child getName] $child
}

# Coverage of every pixel by each group of cells, as a fraction of the pixel
set groups {top srf_part cs_switch}
foreach group $groups {
  set cover($group) [lrepeat $pixels 0.0]
}
set pixel_area [expr {1.0 / ($scale * $scale)}]
proc add_cell {group x0 y0 x1 y1} {
  upvar #0 cover($group) cover
  set px0 [expr {int(($x0 - $::origin_x) * $::scale)}]
  set px1 [expr {min(int(($x1 - $::origin_x) * $::scale), $::width - 1)}]
  set py0 [expr {int(($y0 - $::origin_y) * $::scale)}]
  set py1 [expr {min(int(($y1 - $::origin_y) * $::scale), $::height - 1)}]
  for {set px $px0} {$px <= $px1} {incr px} {
    set left [expr {max($x0, $::origin_x + $px / $::scale)}]
    set right [expr {min($x1, $::origin_x + ($px + 1) / $::scale)}]
    for {set py $py0} {$py <= $py1} {incr py} {
      set bottom [expr {max($y0, $::origin_y + $py / $::scale)}]
      set top [expr {min($y1, $::origin_y + ($py + 1) / $::scale)}]
      set index [expr {($::height - 1 - $py) * $::width + $px}]
      lset cover $index [expr {[lindex $cover $index] + ($right - $left) * ($top - $bottom) / $::pixel_area}]
    }
  }
}
set origin_x [$die xMin]
set origin_y [$die yMin]

# Solid shapes (SRAMs, PLL, ring, outlines) in top coordinates, drawn after the cells
set solids {}
set outlines {}

proc drawn {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}

# Top
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[drawn $master]} {
    add_cell top [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    dict incr counts top
    continue
  }
  if {![$master isBlock]} continue
  set name [$master getName]
  if {$name eq "srf_pll"} {
    set ring [expr {8.0 * $dbu}]
    lappend solids ring [list [expr {[$box xMin] - $ring}] [expr {[$box yMin] - $ring}] \
      [expr {[$box xMax] + $ring}] [expr {[$box yMax] + $ring}]]
    lappend solids pll [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    dict incr counts pll
    continue
  }
  if {![dict exists $block_dbs $name]} {
    puts "FAIL no database in IMAGE_BLOCKS for [$inst getName] ($name)"
    exit 1
  }
  lappend outlines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # A partition's own coordinates, mirrored as its copy is placed
  set child [dict get $block_dbs $name]
  set child_die [$child getDieArea]
  set orient [$inst getOrient]
  if {$orient ni {R0 MY MX R180}} {
    puts "FAIL [$inst getName] is placed $orient, which the picture does not draw"
    exit 1
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  foreach cell [$child getInsts] {
    set cell_master [$cell getMaster]
    set cell_box [$cell getBBox]
    set x0 [expr {[$cell_box xMin] - [$child_die xMin]}]
    set x1 [expr {[$cell_box xMax] - [$child_die xMin]}]
    set y0 [expr {[$cell_box yMin] - [$child_die yMin]}]
    set y1 [expr {[$cell_box yMax] - [$child_die yMin]}]
    if {$flip_x} {
      lassign [list [expr {[$box xMax] - $x1}] [expr {[$box xMax] - $x0}]] x0 x1
    } else {
      lassign [list [expr {[$box xMin] + $x0}] [expr {[$box xMin] + $x1}]] x0 x1
    }
    if {$flip_y} {
      lassign [list [expr {[$box yMax] - $y1}] [expr {[$box yMax] - $y0}]] y0 y1
    } else {
      lassign [list [expr {[$box yMin] + $y0}] [expr {[$box yMin] + $y1}]] y0 y1
    }
    if {[$cell_master isBlock]} {
      lappend solids sram [list $x0 $y0 $x1 $y1]
      dict incr counts sram
    } elseif {[drawn $cell_master]} {
      add_cell $name $x0 $y0 $x1 $y1
      dict incr counts $name
    }
  }
}
dict for {group count} $counts {
  puts "drawn $group: $count"
}
foreach group {top pll srf_part cs_switch sram} {
  if {![dict exists $counts $group]} {
    puts "FAIL the picture would hold no $group"
    exit 1
  }
}

# Colours
# A sparse pixel still shows at a third of its group's colour.
set image [lrepeat $pixels [dict get $colours empty]]
for {set index 0} {$index < $pixels} {incr index} {
  set best ""
  set total 0.0
  set most 0.0
  foreach group $groups {
    set value [lindex $cover($group) $index]
    set total [expr {$total + $value}]
    if {$value > $most} {
      set most $value
      set best $group
    }
  }
  if {$best eq ""} continue
  set alpha [expr {min(1.0, 0.33 + $total)}]
  lset image $index [lmap paper [dict get $colours empty] ink [dict get $colours $best] {
    expr {int(round($paper + ($ink - $paper) * $alpha))}
  }]
}

proc fill {colour x0 y0 x1 y1} {
  set px0 [expr {max(0, int(round(($x0 - $::origin_x) * $::scale)))}]
  set px1 [expr {min($::width, int(round(($x1 - $::origin_x) * $::scale))) - 1}]
  set py0 [expr {max(0, int(round(($y0 - $::origin_y) * $::scale)))}]
  set py1 [expr {min($::height, int(round(($y1 - $::origin_y) * $::scale))) - 1}]
  for {set py $py0} {$py <= $py1} {incr py} {
    set row [expr {($::height - 1 - $py) * $::width}]
    for {set px $px0} {$px <= $px1} {incr px} {
      lset ::image [expr {$row + $px}] $colour
    }
  }
}

# The ring is drawn under the PLL, and only where no cell is.
foreach {kind box} $solids {
  lassign $box x0 y0 x1 y1
  if {$kind eq "ring"} {
    set colour [dict get $colours ring]
    set px0 [expr {max(0, int(round(($x0 - $origin_x) * $scale)))}]
    set px1 [expr {min($width, int(round(($x1 - $origin_x) * $scale))) - 1}]
    set py0 [expr {max(0, int(round(($y0 - $origin_y) * $scale)))}]
    set py1 [expr {min($height, int(round(($y1 - $origin_y) * $scale))) - 1}]
    for {set py $py0} {$py <= $py1} {incr py} {
      for {set px $px0} {$px <= $px1} {incr px} {
        set index [expr {($height - 1 - $py) * $width + $px}]
        if {[lindex $image $index] eq [dict get $colours empty]} {
          lset image $index $colour
        }
      }
    }
  } else {
    fill [dict get $colours $kind] {*}$box
  }
}

# Outlines of the partitions and the die, one pixel wide
set line [dict get $colours outline]
set one [expr {1.0 / $scale}]
foreach box [concat $outlines [list [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]]] {
  lassign $box x0 y0 x1 y1
  fill $line $x0 $y0 $x1 [expr {$y0 + $one}]
  fill $line $x0 [expr {$y1 - $one}] $x1 $y1
  fill $line $x0 $y0 [expr {$x0 + $one}] $y1
  fill $line [expr {$x1 - $one}] $y0 $x1 $y1
}

# PNG, 8-bit RGB
set raw ""
for {set py 0} {$py < $height} {incr py} {
  append raw [binary format c 0] [binary format c* [concat {*}[lrange $image [expr {$py * $width}] [expr {($py + 1) * $width - 1}]]]]
}
proc chunk {type data} {
  set body [encoding convertto ascii $type]$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set out [open $::env(OUTPUT) wb]
puts -nonewline $out [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $out [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $out [chunk tEXt "Software\0flow/image.tcl, layout mode"]
puts -nonewline $out [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $out [chunk IEND ""]
close $out
puts "picture $::env(OUTPUT): $width x $height pixels"
exit
