# ----------------------------------------------------------------------
# 2_spares.tcl
# Spare cell groups on a grid, placed and fixed before placement
# ----------------------------------------------------------------------
# The spares are named spare_COLUMN_ROW_*, by which the scan stitch, the
# floorplan check and the reports know them. FIRM placement and
# dont_touch on the cells and their tie nets keep them from placement,
# repair and the clock tree.

source flow/settings/spares.tcl
if {![llength $SPARE_GROUP_CELLS]} {
  puts "Floorplan: no spare cells"
  return
}

# ======================================================================
# Group masters
# ======================================================================

set db [ord::get_db]
set spare_masters {}
foreach {cell count} $SPARE_GROUP_CELLS {
  set master [$db findMaster $cell]
  if {$master eq "NULL"} {
    error "Floorplan: no spare cell $cell"
  }
  for {set copy 0} {$copy < $count} {incr copy} {
    lappend spare_masters $master
  }
}
set tie_master [$db findMaster $SPARE_TIE_CELL]
if {$tie_master eq "NULL"} {
  error "Floorplan: no tie cell $SPARE_TIE_CELL"
}
lappend spare_masters $tie_master
set row_height [$tie_master getHeight]

set group_width 0
foreach master $spare_masters {
  incr group_width [$master getWidth]
}

# Group split over rows
proc group_pieces {count} {
  set pieces {}
  set piece {}
  set width 0
  foreach master $::spare_masters {
    set middle [expr {$width + [$master getWidth] / 2.0}]
    if {[llength $piece] && $middle > ([llength $pieces] + 1) * double($::group_width) / $count} {
      lappend pieces $piece
      set piece {}
    }
    lappend piece $master
    incr width [$master getWidth]
  }
  lappend pieces $piece
}

proc piece_width {piece} {
  set width 0
  foreach master $piece {
    incr width [$master getWidth]
  }
  return $width
}

# ======================================================================
# Free row places
# ======================================================================

# Rows and placed cells by height
set level_rows {}
foreach row [$block getRows] {
  dict lappend level_rows [lindex [$row getOrigin] 1] $row
}
set levels [lsort -integer [dict keys $level_rows]]

set occupied {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

# Free ranges at a row height
proc free_ranges {y} {
  set taken {}
  if {[dict exists $::occupied $y]} {
    set taken [lsort -integer -index 0 [dict get $::occupied $y]]
  }
  set ranges {}
  foreach row [dict get $::level_rows $y] {
    set box [$row getBBox]
    set start [$box xMin]
    foreach range $taken {
      lassign $range low high
      if {$high <= $start || $low >= [$box xMax]} continue
      if {$low > $start} {
        lappend ranges [list $start $low]
      }
      set start [expr {max($start, $high)}]
    }
    if {$start < [$box xMax]} {
      lappend ranges [list $start [$box xMax]]
    }
  }
  return $ranges
}

# Ranges free in both lists
proc common_ranges {first second} {
  set ranges {}
  foreach a $first {
    foreach b $second {
      set low  [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend ranges [list $low $high]
      }
    }
  }
  return $ranges
}

# Nearest place of a group form to a point, as {distance level x}, with
# the index of its lowest row in levels and the left edge of its pieces.
# The distance runs from the group's centre, in x plus y.
proc nearest_place {point_x point_y pieces} {
  set count [llength $pieces]
  set width 0
  foreach piece $pieces {
    set width [expr {max($width, [piece_width $piece])}]
  }
  set step [[[lindex [dict get $::level_rows [lindex $::levels 0]] 0] getSite] getWidth]
  set origin_x [lindex [[lindex [dict get $::level_rows [lindex $::levels 0]] 0] getOrigin] 0]
  set best {}
  for {set index 0} {$index + $count <= [llength $::levels]} {incr index} {
    set low_y [lindex $::levels $index]
    set centre_y [expr {$low_y + $count * $::row_height / 2}]
    set distance_y [expr {abs($centre_y - $point_y)}]
    if {[llength $best] && $distance_y >= [lindex $best 0]} continue
    if {[lindex $::levels [expr {$index + $count - 1}]] != $low_y + ($count - 1) * $::row_height} continue
    set ranges [free_ranges $low_y]
    for {set level 1} {$level < $count} {incr level} {
      set ranges [common_ranges $ranges [free_ranges [lindex $::levels [expr {$index + $level}]]]]
    }
    foreach range $ranges {
      lassign $range low high
      set first [expr {$origin_x + (($low - $origin_x + $step - 1) / $step) * $step}]
      set last  [expr {$origin_x + (($high - $width - $origin_x) / $step) * $step}]
      if {$last < $first} continue
      set x [expr {$origin_x + round(double($point_x - $width / 2 - $origin_x) / $step) * $step}]
      set x [expr {min(max($x, $first), $last)}]
      set distance [expr {abs($x + $width / 2 - $point_x) + $distance_y}]
      if {![llength $best] || $distance < [lindex $best 0]} {
        set best [list $distance $index $x]
      }
    }
  }
  return $best
}

# A group stacks in two or three rows only where no single row within
# the tolerance has room, as in the 8 um channel between halo macros.
proc group_place {point_x point_y} {
  set found {}
  foreach count {1 2 3} {
    set pieces [group_pieces $count]
    set place [nearest_place $point_x $point_y $pieces]
    if {[llength $place] && (![llength $found] || [lindex $place 0] < [lindex $found 0])} {
      set found [list {*}$place $pieces]
    }
    if {[llength $found] && [lindex $found 0] <= $::tolerance} break
  }
  return $found
}

# Point inside a row
proc in_row {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

# ======================================================================
# Grid points
# ======================================================================

set core_box  [$block getCoreArea]
set pitch     [expr {round($SPARE_PITCH * $dbu)}]
set tolerance [expr {round($SPARE_GRID_TOLERANCE * $dbu)}]
set spacing   [expr {round($SPARE_GROUP_SPACING * $dbu)}]
lassign $SPARE_GRID_ORIGIN origin_x origin_y
set first_x [expr {[$core_box xMin] + round($origin_x * $dbu)}]
set first_y [expr {[$core_box yMin] + round($origin_y * $dbu)}]

# Points in rows first, then the points on macros, halos and blockages
# in the order of their distance to a free place
set points {}
set moved_points {}
for {set row_index 0} {$first_y + $row_index * $pitch < [$core_box yMax]} {incr row_index} {
  for {set column 0} {$first_x + $column * $pitch < [$core_box xMax]} {incr column} {
    set point_x [expr {$first_x + $column * $pitch}]
    set point_y [expr {$first_y + $row_index * $pitch}]
    if {[in_row $point_x $point_y]} {
      lappend points [list 0 $column $row_index $point_x $point_y]
    } else {
      set place [group_place $point_x $point_y]
      set distance [expr {[llength $place] ? [lindex $place 0] : 1e12}]
      lappend moved_points [list $distance $column $row_index $point_x $point_y]
    }
  }
}
lappend points {*}[lsort -real -index 0 $moved_points]

# Group centre near another
proc near_group {x y} {
  foreach centre $::group_centres {
    if {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y) < $::spacing} {
      return 1
    }
  }
  return 0
}

# ======================================================================
# Groups
# ======================================================================

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set group_centres {}
set plan {}
set groups  0
set moved   0
set stacked 0
set dropped 0
foreach point $points {
  lassign $point - column row_index point_x point_y
  set place [group_place $point_x $point_y]
  set status placed
  if {![llength $place] || [lindex $place 0] > $tolerance} {
    set status "dropped, no free row within [format %.2f $SPARE_GRID_TOLERANCE] um"
  } else {
    lassign $place distance level left pieces
    set width 0
    foreach piece $pieces {
      set width [expr {max($width, [piece_width $piece])}]
    }
    set centre_x [expr {$left + $width / 2}]
    set centre_y [expr {[lindex $levels $level] + [llength $pieces] * $row_height / 2}]
    if {![in_row $point_x $point_y]} {
      set status moved
      if {[near_group $centre_x $centre_y]} {
        set status "dropped, beside another group"
      }
    }
  }
  if {[string match dropped* $status]} {
    lappend plan [format "%-6d %-4d %9.3f %9.3f %9s %9s %4s  %s" $column $row_index \
      [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] - - - $status]
    incr dropped
    continue
  }
  if {$status eq "moved"} {
    incr moved
  }
  if {[llength $pieces] > 1} {
    incr stacked
  }
  lappend group_centres [list $centre_x $centre_y]

  # Cells side by side, tie last
  set name    spare_${column}_$row_index
  set tie_net [odb::dbNet_create $block ${name}_low]
  set members {}
  set slot 0
  foreach piece $pieces {
    set y [lindex $levels $level]
    set orient [[lindex [dict get $level_rows $y] 0] getOrient]
    set x $left
    foreach master $piece {
      if {$master eq $tie_master} {
        set inst [odb::dbInst_create $block $master ${name}_tie]
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "OUTPUT"} {
            $iterm connect $tie_net
          }
        }
      } else {
        set inst [odb::dbInst_create $block $master ${name}_$slot]
        incr slot
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
            $iterm connect $tie_net
          }
        }
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend members $inst
      dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
      incr x [$master getWidth]
    }
    incr level
  }

  # Supplies joined before dont_touch, which bars every later connection
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      switch -- [$iterm getSigType] {
        POWER  { $iterm connect $vdd }
        GROUND { $iterm connect $vss }
      }
    }
    $inst setDoNotTouch 1
  }
  $tie_net setDoNotTouch 1
  lappend plan [format "%-6d %-4d %9.3f %9.3f %9.3f %9.3f %4d  %s" $column $row_index \
    [expr {$point_x / double($dbu)}] [expr {$point_y / double($dbu)}] \
    [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] [llength $pieces] $status]
  incr groups
}

# ======================================================================
# Plan
# ======================================================================

# Read by the floorplan check
set file [open $results_dir/2_spares.txt w]
puts $file "# column row point_x point_y group_x group_y rows status (um, centres)"
puts $file [join [lsort -dictionary -index 1 [lsort -dictionary -index 0 $plan]] \n]
close $file

set spare_area [expr {$groups * $group_width * double($row_height) / ($dbu * $dbu)}]
puts [format "Floorplan: %d spare groups of %d cells on a %.2f um grid, %d moved off their point, %d stacked, %d points dropped" \
  $groups [llength $spare_masters] $SPARE_PITCH $moved $stacked $dropped]
puts [format "Floorplan: %d spare cells, %.1f um2" [expr {$groups * [llength $spare_masters]}] $spare_area]
