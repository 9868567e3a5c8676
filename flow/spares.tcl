set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# SPARE KIT
# A kit holds a fix as large as release 1.1's ECO: 30 gates and 7 flops. The gates are the kinds of that
# ECO (AO32 made 12 of its 30) and the buffers and inverters of hold, rebuffer and port repair, all LVT.
# The flop is the ECO's scan twin, with SE and SI tied low like every other input.
set kit {
  SDFHx1_ASAP7_75t_L 7
  AO32x1_ASAP7_75t_L 8
  INVx1_ASAP7_75t_L 6
  INVx2_ASAP7_75t_L 2
  BUFx2_ASAP7_75t_L 3
  BUFx4_ASAP7_75t_L 1
  BUFx6f_ASAP7_75t_L 1
  AND4x1_ASAP7_75t_L 2
  AND2x2_ASAP7_75t_L 1
  AND3x1_ASAP7_75t_L 1
  OR3x1_ASAP7_75t_L 1
  OA22x2_ASAP7_75t_L 1
  OA331x1_ASAP7_75t_L 1
  OA332x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
}
dict for {name count} $kit {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
}

# STANDARD-CELL AREA
# Rows less the macros, their halos and every placement blockage, kept as row segments.
set obstacles {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign {0 0 0 0} left bottom right top
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  }
  lappend obstacles [list [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] \
    [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set segments {}
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $oy1 <= $y0} continue
    set cut {}
    foreach piece $pieces {
      lassign $piece x0 x1
      if {$ox0 > $x0 && min($x1, $ox0) > $x0} {
        lappend cut [list $x0 [expr {min($x1, $ox0)}]]
      }
      if {$ox1 < $x1 && max($x0, $ox1) < $x1} {
        lappend cut [list [expr {max($x0, $ox1)}] $x1]
      }
    }
    set pieces $cut
  }
  foreach piece $pieces {
    lassign $piece x0 x1
    lappend segments [list $x0 $x1 $y0]
    set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
  }
}
if {![llength $segments]} {
  error "spares: no standard-cell rows outside the macros and blockages"
}
set xs [lsort -integer [concat {*}[lmap segment $segments {lrange $segment 0 1}]]]
set ys [lsort -integer [lmap segment $segments {lindex $segment 2}]]
set xmin [lindex $xs 0]
set xmax [lindex $xs end]
set ymin [lindex $ys 0]
set ymax [lindex $ys end]

# COVERAGE
# A row point is covered where a cluster lies within the given Manhattan distance of it.
proc spare_covered {segments points distance} {
  foreach segment $segments {
    lassign $segment x0 x1 y
    set spans {}
    foreach point $points {
      lassign $point px py
      set free [expr {$distance - abs($y - $py)}]
      if {$free >= 0} {
        lappend spans [list [expr {$px - $free}] [expr {$px + $free}]]
      }
    }
    set reached $x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start stop
      if {$start > $reached} break
      set reached [expr {max($reached, $stop)}]
      if {$reached >= $x1} break
    }
    if {$reached < $x1} {
      return 0
    }
  }
  return 1
}

# A cluster stands in a window of rows (SPARE_WINDOW, width and height in um) that is clear of macros
# and blockages, so the detailed placer finds room for it on every side. A grid point moves to the
# nearest centre of such a window, and one that lands near a point already taken is dropped.
proc spare_window_free {segments x y half_x half_y} {
  set left [expr {$x - $half_x}]
  set right [expr {$x + $half_x}]
  set rows_needed {}
  set rows_free {}
  foreach segment $segments {
    lassign $segment x0 x1 row_y
    if {$row_y < $y - $half_y || $row_y > $y + $half_y} continue
    dict set rows_needed $row_y 1
    if {$x0 <= $left && $x1 >= $right} {
      dict set rows_free $row_y 1
    }
  }
  return [expr {[dict size $rows_needed] > 0 && [dict size $rows_free] == [dict size $rows_needed]
                && [dict size $rows_free] >= 2 * $half_y / $::spare_row_height}]
}

proc spare_grid {segments box columns rows} {
  lassign $box xmin ymin xmax ymax
  lassign $::spare_window half_x half_y
  set pitch_x [expr {double($xmax - $xmin) / $columns}]
  set pitch_y [expr {double($ymax - $ymin) / $rows}]
  set merge [expr {min($pitch_x, $pitch_y) / 4}]
  set points {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set gx [expr {round($xmin + ($column + 0.5) * $pitch_x)}]
      set gy [expr {round($ymin + ($row + 0.5) * $pitch_y)}]
      set options {}
      foreach segment $segments {
        lassign $segment x0 x1 y
        if {$x1 - $x0 < 2 * $half_x} continue
        set x [expr {min(max($gx, $x0 + $half_x), $x1 - $half_x)}]
        lappend options [list [expr {abs($x - $gx) + abs($y - $gy)}] $x $y]
      }
      set best ""
      foreach option [lsort -integer -index 0 $options] {
        lassign $option distance x y
        if {[spare_window_free $segments $x $y $half_x $half_y]} {
          set best $option
          break
        }
      }
      if {$best eq ""} {
        error "spares: no clear window of rows for cluster r${row}c${column}"
      }
      lassign $best distance x y
      set taken 0
      foreach point $points {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $merge} {
          set taken 1
        }
      }
      if {!$taken} {
        lappend points [list $x $y "r${row}c${column}"]
      }
    }
  }
  return $points
}

# GRID
# Every row point must lie within SPARE_REACH of a whole kit. Detailed placement spreads a kit over a
# few microns from its window, and later legalizations can push it further, so the grid is laid for
# SPARE_REACH less SPARE_SPREAD. The routed layout's check holds the kits to the whole reach. A grid cell's centre is half a pitch in x plus half a pitch in y
# from its corners, so the two pitches may add up to twice that distance. Of the grids over the rows'
# bounding box the one with the fewest clusters that covers every row is taken. SPARE_PITCH, where
# set, fixes a square pitch instead.
set reach_um [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 40.0}]
set spread_um [expr {[info exists ::env(SPARE_SPREAD)] ? $::env(SPARE_SPREAD) : 4.0}]
set reach [expr {round(($reach_um - $spread_um) * $dbu)}]
set window_um [expr {[info exists ::env(SPARE_WINDOW)] ? $::env(SPARE_WINDOW) : {8.0 4.32}}]
set ::spare_window [lmap value $window_um {expr {round($value * $dbu / 2)}}]
set ::spare_row_height [[lindex [$block getRows] 0] getBBox]
set ::spare_row_height [expr {[$::spare_row_height yMax] - [$::spare_row_height yMin]}]
set width [expr {$xmax - $xmin}]
set height [expr {$ymax - $ymin}]
set box [list $xmin $ymin $xmax $ymax]

set candidates {}
if {[info exists ::env(SPARE_PITCH)]} {
  set pitch [expr {$::env(SPARE_PITCH) * $dbu}]
  set columns [expr {max(1, int(ceil($width / $pitch)))}]
  set rows [expr {max(1, int(ceil($height / $pitch)))}]
  lappend candidates [list [expr {$columns * $rows}] $columns $rows]
} else {
  set most_rows [expr {max(1, int(ceil($height * 8.0 / $reach)))}]
  for {set rows [expr {max(1, int(ceil($height / (2.0 * $reach))))}]} {$rows <= $most_rows} {incr rows} {
    set pitch_y [expr {double($height) / $rows}]
    if {$pitch_y >= 2 * $reach} continue
    set least [expr {max(1, int(ceil($width / (2.0 * $reach - $pitch_y))))}]
    for {set columns $least} {$columns <= $least + 6} {incr columns} {
      lappend candidates [list [expr {$columns * $rows}] $columns $rows]
    }
  }
  set candidates [lsort -integer -index 0 [lsort -unique $candidates]]
}

set points {}
foreach candidate $candidates {
  lassign $candidate count columns rows
  set trial [spare_grid $segments $box $columns $rows]
  if {[spare_covered $segments $trial $reach]} {
    set points $trial
    break
  }
}
if {![llength $points]} {
  error "spares: no grid covers every row within [expr {$reach_um - $spread_um}] um"
}

# The farthest that a row point lies from its nearest cluster, to 0.1 um.
set low 0
set high $reach
while {$high - $low > $dbu / 10} {
  set middle [expr {($low + $high) / 2}]
  if {[spare_covered $segments $points $middle]} {
    set high $middle
  } else {
    set low $middle
  }
}
puts [format "spares: grid of %d x %d at %.2f x %.2f um over %.2f x %.2f um, every row within %.1f um of a cluster" \
  $columns $rows [expr {double($width) / $columns / $dbu}] [expr {double($height) / $rows / $dbu}] \
  [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [expr {double($high) / $dbu}]]

# SPARE CELLS
# A cluster's cells stand on its point until detailed placement legalizes them. A tie drives at most 24
# inputs. The TIEHI drives nothing, and is there as the constant one that a fix needs to make an AND of
# an AO32. Gates and ties are dont_touch, so no repair removes or resizes them, but the flops are not,
# because the tree builder stops on a dont_touch flop.
set tie_loads 24
set tie_low [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_high [$db findMaster TIEHIx1_ASAP7_75t_L]
set created {}
foreach point $points {
  lassign $point x y cluster
  set index 0
  set cells {}
  dict for {name count} $kit {
    set master [$db findMaster $name]
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [odb::dbInst_create $block $master "spare_${cluster}_$index"]
      incr index
    }
  }

  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $tie_loads} {
    set tie [odb::dbInst_create $block $tie_low "spare_${cluster}_$index"]
    set net [odb::dbNet_create $block "spare_${cluster}_low[llength $ties]"]
    [$tie findITerm L] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $tie_loads - 1}]] {
      $iterm connect $net
    }
    $net setDoNotTouch 1
    lappend ties $tie
    incr index
  }
  lappend ties [odb::dbInst_create $block $tie_high "spare_${cluster}_$index"]

  # The kit is laid out row by row over its window, from the lower left, before legalization.
  lassign $::spare_window half_x half_y
  set row_y [expr {$y - $half_y}]
  set row_x [expr {$x - $half_x}]
  foreach inst [concat $cells $ties] {
    set cell_width [[$inst getMaster] getWidth]
    if {$row_x + $cell_width > $x + $half_x} {
      set row_x [expr {$x - $half_x}]
      set row_y [expr {$row_y + $::spare_row_height}]
    }
    $inst setLocation $row_x [expr {min($row_y, $y + $half_y)}]
    $inst setPlacementStatus PLACED
    set row_x [expr {$row_x + $cell_width}]
  }

  foreach inst [concat $cells $ties] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
  }
  lappend created {*}$cells {*}$ties
}
global_connect

# SUMMARY
set kinds {}
set total_area 0.0
set flops 0
foreach inst $created {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr kinds [$master getName]
  set total_area [expr {$total_area + $area}]
  if {[$master isSequential]} {
    incr flops
  }
}
puts [format "spares: %d cells in %d clusters, %.1f um2, %.2f%% of the standard-cell area, %d flops" \
  [llength $created] [llength $points] $total_area [expr {100 * $total_area / $row_area}] $flops]
foreach name [lsort [dict keys $kinds]] {
  set master [$db findMaster $name]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu * [dict get $kinds $name]}]
  puts [format "spares: %-22s %5d cells, %7.1f um2" $name [dict get $kinds $name] $area]
}
