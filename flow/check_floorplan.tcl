# ----------------------------------------------------------------------
# check_floorplan.tcl
# Placed design against the floorplan and scan targets
# ----------------------------------------------------------------------
# Reads the placed checkpoint (or CHECK_INPUT) and the flow settings,
# prints one line for each target and exits 1 if any is missed. The
# outline is sized at placement, so utilisation is judged on a database
# without fill; on the final database (with fill cells) it is printed
# for information and the other targets are judged.

if {[info exists ::env(CHECK_INPUT)]} {
  set stage_input $::env(CHECK_INPUT)
} else {
  set stage_input $::env(RESULTS_DIR)/3_place.odb
}
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
source flow/settings/checks.tcl
source flow/settings/spares.tcl

set failures 0
proc verdict {name passed detail} {
  if {$passed} {
    puts [format "  pass  %-22s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

proc plain_name {object} {
  string map {\\ ""} [$object getName]
}

set core_box [$block getCoreArea]
set die_box  [$block getDieArea]
set band_low  [expr {round([$core_box xMin] + $BAND_FIRST * [$core_box dx])}]
set band_high [expr {round([$core_box xMin] + $BAND_LAST * [$core_box dx])}]

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# ======================================================================
# Outline
# ======================================================================

set used_area 0.0
set fill_cells 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill_cells
    continue
  }
  set box [$inst getBBox]
  set used_area [expr {$used_area + double([$box dx]) * [$box dy]}]
}
set utilisation [expr {100.0 * $used_area / (double([$core_box dx]) * [$core_box dy])}]
if {$fill_cells} {
  puts [format "  info  %-22s %.1f%% of the core without fill; the outline is judged at placement" \
    utilisation $utilisation]
} else {
  verdict utilisation [expr {abs($utilisation - $CORE_UTILIZATION) <= 2.0}] \
    [format "%.1f%% of the core, target %d +-2" $utilisation $CORE_UTILIZATION]
}

set aspect [expr {double([$core_box dx]) / [$core_box dy]}]
set aspect_target [expr {1.0 / $CORE_ASPECT_RATIO}]
verdict aspect_ratio [expr {abs($aspect - $aspect_target) <= 0.02}] \
  [format "%.3f wide over tall, target %.2f +-0.02" $aspect $aspect_target]

# ======================================================================
# Macros
# ======================================================================

set faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "[plain_name $inst] [$inst getOrient]"
  }
  if {[$box xMax] > $band_low && [$box xMin] < $band_high} {
    lappend faults "[plain_name $inst] in the band"
  }
}
verdict macro_orientation [expr {![llength $faults]}] \
  "[llength $macros] macros R0 or MY, none in the band [join $faults {, }]"

# Macros by wrapper instance, and the floorplan's grids
set macro_by_name {}
set wrapper_faults {}
foreach inst $macros {
  set name [lindex [split [plain_name $inst] ./] 0]
  if {[dict exists $macro_by_name $name]} {
    lappend wrapper_faults "$name holds two macros"
  }
  dict set macro_by_name $name $inst
}
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $PLACE_SITE]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set m4_pitch   [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]

# Table places, with x floored to the site and y to the M4 pitch from
# the core's origin as the floorplan places them
set planned_boxes {}
if {[info exists MACRO_PLACES]} {
  set place_faults $wrapper_faults
  if {[llength $MACRO_PLACES] % 4} {
    lappend place_faults "table of [llength $MACRO_PLACES] words, not four a macro"
  }
  set place_tolerance [expr {0.001 * $dbu}]
  set off_place 0
  foreach {name x y orientation} $MACRO_PLACES {
    if {![dict exists $macro_by_name $name]} {
      lappend place_faults "$name of the table not in the design"
      continue
    }
    if {[dict exists $planned_boxes $name]} {
      lappend place_faults "$name listed twice"
    }
    set inst   [dict get $macro_by_name $name]
    set master [$inst getMaster]
    set x_low  [expr {[$core_box xMin] + round(floor(($x + 1e-6) / $site_width) * $site_width * $dbu)}]
    set y_low  [expr {[$core_box yMin] + round(floor(($y + 1e-6) / $m4_pitch) * $m4_pitch * $dbu)}]
    set width  [$master getWidth]
    set height [$master getHeight]
    if {$orientation in {R90 R270 MXR90 MYR90}} {
      lassign [list $height $width] width height
    }
    dict set planned_boxes $name [list $x_low $y_low [expr {$x_low + $width}] [expr {$y_low + $height}] $orientation]
    set box [$inst getBBox]
    if {![$inst isPlaced] || [$inst getOrient] ne $orientation
        || abs([$box xMin] - $x_low) > $place_tolerance || abs([$box yMin] - $y_low) > $place_tolerance} {
      incr off_place
      lappend place_faults [format "%s %s at (%.3f, %.3f), table %s at (%.3f, %.3f)" $name [$inst getOrient] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        $orientation [expr {$x_low / double($dbu)}] [expr {$y_low / double($dbu)}]]
    }
  }
  foreach name [dict keys $macro_by_name] {
    if {![dict exists $planned_boxes $name]} {
      lappend place_faults "$name not in the table"
    }
  }
  verdict macro_places [expr {![llength $place_faults]}] \
    "[llength $macros] macros, [dict size $planned_boxes] in the table, $off_place off their place (1 nm) or orientation [join [lrange $place_faults 0 4] {, }]"
}

# ======================================================================
# Keep-outs
# ======================================================================

# Every gap narrower than a channel between two macro backs, or between
# a macro back and the core edge, is covered by a placement blockage.
proc covered {x1 y1 x2 y2} {
  foreach blockage [$::block getBlockages] {
    set area [$blockage getBBox]
    if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
      return 1
    }
  }
  return 0
}

set gaps 0
set open_gaps {}
set limit [expr {$MACRO_BACK_GAP_LIMIT * $dbu}]
foreach inst_a $macros {
  set box_a [$inst_a getBBox]
  set name_a [plain_name $inst_a]
  foreach inst_b $macros {
    set box_b [$inst_b getBBox]
    set x_low  [expr {max([$box_a xMin], [$box_b xMin])}]
    set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
    set y_low  [expr {max([$box_a yMin], [$box_b yMin])}]
    set y_high [expr {min([$box_a yMax], [$box_b yMax])}]
    set gap [expr {[$box_b yMin] - [$box_a yMax]}]
    if {$x_high > $x_low && $gap > 0 && $gap < $limit} {
      incr gaps
      if {![covered $x_low [$box_a yMax] $x_high [$box_b yMin]]} {
        lappend open_gaps "$name_a/[plain_name $inst_b]"
      }
    }
    set gap [expr {[$box_b xMin] - [$box_a xMax]}]
    if {$y_high > $y_low && $gap > 0 && $gap < $limit
        && [$inst_a getOrient] ne "MY" && [$inst_b getOrient] ne "R0"} {
      incr gaps
      if {![covered [$box_a xMax] $y_low [$box_b xMin] $y_high]} {
        lappend open_gaps "$name_a/[plain_name $inst_b]"
      }
    }
  }
  set gap [expr {[$core_box yMax] - [$box_a yMax]}]
  if {$gap > 0 && $gap < $limit} {
    incr gaps
    if {![covered [$box_a xMin] [$box_a yMax] [$box_a xMax] [$core_box yMax]]} {
      lappend open_gaps "$name_a/top"
    }
  }
  set gap [expr {[$core_box xMax] - [$box_a xMax]}]
  if {$gap > 0 && $gap < $limit && [$inst_a getOrient] eq "R0"} {
    incr gaps
    if {![covered [$box_a xMax] [$box_a yMin] [$core_box xMax] [$box_a yMax]]} {
      lappend open_gaps "$name_a/right"
    }
  }
}
verdict back_blockages [expr {![llength $open_gaps]}] \
  "$gaps gaps between macro backs, [llength $open_gaps] open [join $open_gaps {, }]"

# Pin channels as the floorplan builds them: a blockage along the pin
# edge of the table's orientation, as deep as the channel rule gives for
# the macro's signal pins. The rows under it are cut, so no cell of any
# kind (taps and fill included) may stand in it.
if {[info exists MACRO_PIN_CHANNELS]} {
  set tracks_per_um 0.0
  foreach layer_name $MACRO_CHANNEL_LAYERS {
    set tracks_per_um [expr {$tracks_per_um + $dbu / double([[$tech findLayer $layer_name] getPitch])}]
  }
  set channel_faults {}
  set channel_notes {}
  foreach name $MACRO_PIN_CHANNELS {
    if {![dict exists $macro_by_name $name]} {
      lappend channel_faults "$name not in the design"
      continue
    }
    set inst [dict get $macro_by_name $name]
    set pins 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr pins
      }
    }
    set width [expr {$pins / ($tracks_per_um * $MACRO_CHANNEL_TRACK_SHARE)}]
    set depth [expr {round(ceil($width / $site_width) * $site_width * $dbu)}]
    if {[dict exists $planned_boxes $name]} {
      lassign [dict get $planned_boxes $name] x_low y_low x_high y_high orientation
    } else {
      set box [$inst getBBox]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]] x_low y_low x_high y_high orientation
    }
    if {$orientation eq "MY"} {
      set strip [list $x_high $y_low [expr {$x_high + $depth}] $y_high]
      set side east
    } else {
      set strip [list [expr {$x_low - $depth}] $y_low $x_low $y_high]
      set side west
    }
    lassign $strip strip_x1 strip_y1 strip_x2 strip_y2
    if {![covered {*}$strip]} {
      lappend channel_faults "$name channel not blocked"
    }
    set inside {}
    foreach cell [$block getInsts] {
      if {[[$cell getMaster] isBlock] || ![$cell isPlaced]} continue
      set box [$cell getBBox]
      if {[$box xMax] > $strip_x1 && [$box xMin] < $strip_x2 && [$box yMax] > $strip_y1 && [$box yMin] < $strip_y2} {
        lappend inside [plain_name $cell]
      }
    }
    if {[llength $inside]} {
      lappend channel_faults "$name channel holds [join [lrange $inside 0 2] {, }]"
    }
    lappend channel_notes [format "%s %.3f um %s for %d pins, %d cells" \
      $name [expr {$depth / double($dbu)}] $side $pins [llength $inside]]
  }
  verdict pin_channels [expr {![llength $channel_faults]}] \
    "[join $channel_notes {, }] [join [lrange $channel_faults 0 4] {, }]"
}

set band_layer [$tech findLayer $BAND_LAYER]
set band_blocked 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $band_layer && [$box xMin] <= $band_low && [$box xMax] >= $band_high
      && [$box yMin] <= [$core_box yMin] && [$box yMax] >= [$core_box yMax]} {
    set band_blocked 1
  }
}
verdict band_obstruction $band_blocked "$BAND_LAYER routing blockage over x [expr {$band_low / double($dbu)}]-[expr {$band_high / double($dbu)}] um"

# Whole band-layer tracks left free for the level above: those inside both
# the band and the blockage that spans the core over it, against a third
# of the die's tracks
set free_low  $band_low
set free_high $band_low
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $band_layer || [$box yMin] > [$core_box yMin] || [$box yMax] < [$core_box yMax]} continue
  set low  [expr {max([$box xMin], $band_low)}]
  set high [expr {min([$box xMax], $band_high)}]
  if {$high - $low > $free_high - $free_low} {
    set free_low  $low
    set free_high $high
  }
}
set half_width  [expr {[$band_layer getWidth] / 2}]
set die_tracks  0
set band_tracks 0
foreach x [[$block findTrackGrid $band_layer] getGridX] {
  if {$x - $half_width >= [$die_box xMin] && $x + $half_width <= [$die_box xMax]} {
    incr die_tracks
  }
  if {$x - $half_width >= $free_low && $x + $half_width <= $free_high} {
    incr band_tracks
  }
}
set third_tracks [expr {($die_tracks + 2) / 3}]
verdict band_tracks [expr {$die_tracks > 0 && $band_tracks >= $third_tracks}] \
  "$band_tracks whole $BAND_LAYER tracks free over the band, a third of the die's $die_tracks is $third_tracks"

# No shape of this block on M7 inside the band, supply or signal
set band_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox xMax] <= $band_low || [$sbox xMin] >= $band_high} continue
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$sbox getTechLayer]]
      }
      if {$band_layer in $layers} {
        incr band_shapes
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] <= $band_low || [$shape xMin] >= $band_high} continue
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if {$band_layer in $layers} {
        incr band_shapes
      }
    }
  }
}
verdict band_clear [expr {$band_shapes == 0}] "$band_shapes shapes on $BAND_LAYER in the band"

# ======================================================================
# Pins
# ======================================================================

set sides {
  hop_*        left
  ni_*         top
  dma_*        bottom
  core_clk     bottom
  core_rst_n   bottom
  scan_*       bottom
  ahb_*        right
  hclk         right
}

set misplaced {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set box [$bterm getBBox]
  set side unplaced
  if {[$box xMin] <= [$die_box xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die_box xMax]} {
    set side right
  } elseif {[$box yMin] <= [$die_box yMin]} {
    set side bottom
  } elseif {[$box yMax] >= [$die_box yMax]} {
    set side top
  }
  incr pins
  if {$side ne $expected} {
    lappend misplaced "$name $side"
  }
}
verdict pin_sides [expr {![llength $misplaced]}] \
  "$pins pins, [llength $misplaced] off their side [join [lrange $misplaced 0 4] {, }]"

# ======================================================================
# Scan chains
# ======================================================================

# Each chain is traced from its scan_in bit through the SI pins, also
# across buffers and inverters that repair put on the way, to its
# scan_out bit.
proc next_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::SCAN_OUT\\\[*" [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $stops
}

# Spare flops (spare_*) are judged with the spare cells below
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}

set chain_faults {}
set chain_members {}
set chained 0
set lengths {}
set chain_count 0
foreach {clock count} $SCAN_CHAINS {
  incr chain_count $count
}
for {set index 0} {$index < $chain_count} {incr index} {
  set bterm [$block findBTerm "$SCAN_IN\[$index\]"]
  set net [$bterm getNet]
  set members {}
  set end ""
  while {$net ne "NULL"} {
    set stops [next_stops $net]
    if {[llength $stops] != 1} {
      lappend chain_faults "chain $index forks or breaks after [llength $members] flops"
      break
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "port"} {
      set end $object
      break
    }
    lappend members [plain_name $object]
    dict set chain_members [plain_name $object] $index
    set net [[$object findITerm QN] getNet]
    if {[llength $members] > $scan_flops} {
      lappend chain_faults "chain $index loops"
      break
    }
  }
  lappend lengths [llength $members]
  incr chained [llength $members]
  if {$end ne "$SCAN_OUT\[$index\]"} {
    lappend chain_faults "chain $index ends at '$end'"
  }
  if {[llength $members] > $SCAN_MAX_LENGTH} {
    lappend chain_faults "chain $index holds [llength $members] flops"
  }
  foreach pattern $SCAN_NOT_LAST {
    if {[llength $members] && [string match $pattern [lindex $members end]]} {
      lappend chain_faults "chain $index ends on [lindex $members end]"
    }
  }
  foreach pattern $SCAN_SEGMENTS {
    set places [lsearch -all -glob $members $pattern]
    if {[llength $places] && [lindex $places end] - [lindex $places 0] + 1 != [llength $places]} {
      lappend chain_faults "chain $index splits $pattern"
    }
    if {[llength $places]} {
      dict lappend segment_chains $pattern $index
    }
  }
}
foreach pattern $SCAN_SEGMENTS {
  if {![info exists segment_chains] || ![dict exists $segment_chains $pattern]} {
    lappend chain_faults "no register matches $pattern"
  } elseif {[llength [dict get $segment_chains $pattern]] != 1} {
    lappend chain_faults "$pattern spread over chains [dict get $segment_chains $pattern]"
  }
}
if {$chained != $scan_flops} {
  lappend chain_faults "$chained of $scan_flops scan flops on chains"
}
verdict scan_chains [expr {![llength $chain_faults]}] \
  "$chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $chained flops [join [lrange $chain_faults 0 4] {, }]"

# ======================================================================
# Threshold voltage mix
# ======================================================================

# Standard cells of the SLVT library against all standard cells, fill,
# decap and taps left out
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $master]} continue
  incr logic_cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt_cells
  }
}
set slvt_share [expr {100.0 * $slvt_cells / max($logic_cells, 1)}]
verdict slvt_share [expr {$logic_cells > 0 && $slvt_share <= $SLVT_SHARE_LIMIT}] \
  [format "%d of %d cells SLVT (%.1f%%), limit %.0f%%" $slvt_cells $logic_cells $slvt_share $SLVT_SHARE_LIMIT]

# ======================================================================
# Spare cells
# ======================================================================

# The count is that of the floorplan's plan (2_spares.txt), and the
# places are judged against the grid of the settings.
set spare_insts {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    lappend spare_insts $inst
  }
}

if {![llength $SPARE_GROUP_CELLS]} {
  if {[llength $spare_insts]} {
    verdict spare_cells 0 "[llength $spare_insts] spare cells, none planned"
  } else {
    puts [format "  info  %-22s %s" spare_cells "no spare cells planned"]
  }
} else {
  set spare_faults {}

  # Plan of the floorplan stage
  set planned {}
  set plan_file $::env(RESULTS_DIR)/2_spares.txt
  if {![file exists $plan_file]} {
    lappend spare_faults "no plan $plan_file"
  } else {
    set file [open $plan_file]
    foreach text [split [read $file] \n] {
      if {[regexp {^(\d+)\s+(\d+)\s.*\s(placed|moved)$} $text -> column row]} {
        dict set planned ${column}_$row 1
      }
    }
    close $file
    if {![dict size $planned]} {
      lappend spare_faults "no group in $plan_file"
    }
  }

  # Expected kinds with the tie
  set expected [dict create $SPARE_TIE_CELL 1]
  set group_size 1
  foreach {cell count} $SPARE_GROUP_CELLS {
    dict incr expected $cell $count
    incr group_size $count
  }

  # Cells and outline by group
  set groups {}
  set outlines {}
  foreach inst $spare_insts {
    if {![regexp {^spare_(\d+)_(\d+)_(\d+|tie)$} [$inst getName] -> column row slot]} {
      lappend spare_faults "[$inst getName] belongs to no group"
      continue
    }
    set group ${column}_$row
    dict lappend groups $group $inst
    set box [$inst getBBox]
    if {[dict exists $outlines $group]} {
      lassign [dict get $outlines $group] x_low y_low x_high y_high
      dict set outlines $group [list [expr {min($x_low, [$box xMin])}] [expr {min($y_low, [$box yMin])}] \
        [expr {max($x_high, [$box xMax])}] [expr {max($y_high, [$box yMax])}]]
    } else {
      dict set outlines $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Count against the plan
  foreach group [dict keys $planned] {
    if {![dict exists $groups $group]} {
      lappend spare_faults "group $group missing"
    }
  }
  foreach group [dict keys $groups] {
    if {![dict exists $planned $group]} {
      lappend spare_faults "group $group not planned"
    }
  }

  # Kinds and grid places
  set pitch     [expr {round($SPARE_PITCH * $dbu)}]
  set tolerance [expr {round($SPARE_GRID_TOLERANCE * $dbu)}]
  lassign $SPARE_GRID_ORIGIN origin_x origin_y
  set worst_distance 0
  dict for {group members} $groups {
    set kinds {}
    foreach inst $members {
      dict incr kinds [[$inst getMaster] getName]
    }
    if {[lsort -stride 2 $kinds] ne [lsort -stride 2 $expected]} {
      lappend spare_faults "group $group holds [lsort -stride 2 $kinds]"
    }
    lassign [split $group _] column row
    set point_x [expr {[$core_box xMin] + round($origin_x * $dbu) + $column * $pitch}]
    set point_y [expr {[$core_box yMin] + round($origin_y * $dbu) + $row * $pitch}]
    lassign [dict get $outlines $group] x_low y_low x_high y_high
    set distance [expr {abs(($x_low + $x_high) / 2 - $point_x) + abs(($y_low + $y_high) / 2 - $point_y)}]
    set worst_distance [expr {max($worst_distance, $distance)}]
    if {$distance > $tolerance} {
      lappend spare_faults [format "group %s %.2f um from its point" $group [expr {$distance / double($dbu)}]]
    }
  }

  # Spares that an ECO has joined to the logic, by its list
  set used_spares {}
  set used_file $::env(RESULTS_DIR)/1_spares_used.txt
  if {[file exists $used_file]} {
    set file [open $used_file]
    foreach text [split [read $file] \n] {
      if {[llength $text] >= 3 && [string index $text 0] ne "#"} {
        dict set used_spares [lindex $text 2] 0
      }
    }
    close $file
  }

  # Ties, outputs, chains and status. A listed spare must have every
  # input off its tie and driven by logic, and its output joined.
  set untied 0
  set driven 0
  set chained_spares 0
  set loose 0
  set used_faults 0
  foreach inst $spare_insts {
    set name [$inst getName]
    if {[dict exists $used_spares $name]} {
      dict set used_spares $name 1
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin "$name/[[$iterm getMTerm] getName]"
        set net [$iterm getNet]
        if {$net eq "NULL" || [string match spare_*_low [$net getName]]} {
          incr used_faults
          lappend spare_faults "used $pin not joined"
          continue
        }
        if {[$iterm getIoType] eq "INPUT"} {
          foreach other [$net getITerms] {
            if {[$other isOutputSignal] && [[[$other getInst] getMaster] getName] eq $SPARE_TIE_CELL} {
              incr used_faults
              lappend spare_faults "used $pin still tied"
            }
          }
        }
      }
      continue
    }
    if {[$inst getPlacementStatus] ne "FIRM" || ![$inst isDoNotTouch]} {
      incr loose
      lappend spare_faults "$name [$inst getPlacementStatus][expr {[$inst isDoNotTouch] ? {} : {, not dont_touch}}]"
    }
    if {[dict exists $chain_members [plain_name $inst]]} {
      incr chained_spares
      lappend spare_faults "$name on chain [dict get $chain_members [plain_name $inst]]"
    }
    set tie [string match *_tie $name]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin "$name/[[$iterm getMTerm] getName]"
      set net [$iterm getNet]
      if {[$iterm getIoType] eq "OUTPUT" && !$tie} {
        if {$net ne "NULL"} {
          incr driven
          lappend spare_faults "$pin drives [$net getName]"
        }
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} continue
      set drivers {}
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            lappend drivers [$other getInst]
          }
        }
        if {[llength [$net getBTerms]]} {
          lappend drivers port
        }
      }
      set driver [lindex $drivers 0]
      if {$net eq "NULL" || [llength $drivers] != 1 || $driver eq "port"
          || [[$driver getMaster] getName] ne $SPARE_TIE_CELL || ![$net isDoNotTouch]} {
        incr untied
        lappend spare_faults "$pin not tied"
      }
    }
  }

  # Free legal sites
  set rows_at {}
  foreach row [$block getRows] {
    dict lappend rows_at [lindex [$row getOrigin] 1] $row
  }
  set cells_at {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    dict lappend cells_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
  set illegal 0
  foreach inst $spare_insts {
    set box [$inst getBBox]
    set legal 0
    if {[dict exists $rows_at [$box yMin]]} {
      foreach row [dict get $rows_at [$box yMin]] {
        set row_box [$row getBBox]
        set step [[$row getSite] getWidth]
        if {[$box xMin] >= [$row_box xMin] && [$box xMax] <= [$row_box xMax]
            && ([$box xMin] - [lindex [$row getOrigin] 0]) % $step == 0
            && [$inst getOrient] eq [$row getOrient]} {
          set legal 1
        }
      }
    }
    foreach other [dict get $cells_at [$box yMin]] {
      lassign $other low high neighbour
      if {$neighbour ne $inst && $low < [$box xMax] && $high > [$box xMin]} {
        set legal 0
      }
    }
    if {!$legal} {
      incr illegal
      lappend spare_faults "[$inst getName] off a free site"
    }
  }

  dict for {name found} $used_spares {
    if {!$found} {
      lappend spare_faults "used $name not a spare"
    }
  }

  set spare_area 0.0
  set left {}
  foreach inst $spare_insts {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {![dict exists $used_spares [$inst getName]] && ![string match *_tie [$inst getName]]} {
      dict incr left [regsub {_ASAP7_75t_.*} [$master getName] {}]
    }
  }
  verdict spare_cells [expr {![llength $spare_faults]}] \
    [format "%d groups of %d (%d planned), %d cells, %.1f um2, within %.1f um of their points, %d untied inputs, %d driven outputs, %d on chains, %d not FIRM and dont_touch, %d off sites, %d used (%d faults) %s" \
      [dict size $groups] $group_size [dict size $planned] [llength $spare_insts] $spare_area \
      [expr {$worst_distance / double($dbu)}] $untied $driven $chained_spares $loose $illegal \
      [dict size $used_spares] $used_faults [join [lrange $spare_faults 0 4] {, }]]
  puts [format "  info  %-22s %s" spares_left [join [lmap {kind count} $left { format "%s %d" $kind $count }] {, }]]

  # Reach: the farthest row site from a group's centre, sampled every
  # 2 um and at each row's last site
  set centres [lmap outline [dict values $outlines] {
    lassign $outline x_low y_low x_high y_high
    list [expr {($x_low + $x_high) / 2}] [expr {($y_low + $y_high) / 2}]
  }]
  set reach 0
  set reach_at {0 0}
  set step [expr {2 * $dbu}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set samples {}
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
      lappend samples $x
    }
    lappend samples [$box xMax]
    foreach x $samples {
      set nearest 1e12
      foreach centre $centres {
        lassign $centre centre_x centre_y
        set nearest [expr {min($nearest, abs($x - $centre_x) + abs($y - $centre_y))}]
      }
      if {$nearest > $reach} {
        set reach $nearest
        set reach_at [list $x $y]
      }
    }
  }
  puts [format "  info  %-22s farthest row site %.1f um (x plus y) from a group's centre, at (%.1f, %.1f)" \
    spare_reach [expr {$reach / double($dbu)}] [expr {[lindex $reach_at 0] / double($dbu)}] \
    [expr {[lindex $reach_at 1] / double($dbu)}]]
}

# ======================================================================
# Routing layers
# ======================================================================

set signal_top [lindex [split $SIGNAL_WIRE_LAYERS -] end]
set clock_top  [lindex [split $CLOCK_WIRE_LAYERS -] end]
set layer_faults {}
foreach {name layer} [list MAX_ROUTING_LAYER $MAX_ROUTING_LAYER SIGNAL_WIRE_LAYERS $signal_top CLOCK_WIRE_LAYERS $clock_top] {
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    lappend layer_faults "$name reaches $layer"
  }
}
if {$MAX_ROUTING_LAYER ne "M7" || $signal_top ne "M7"} {
  lappend layer_faults "signal top layer $signal_top, not M7"
}
verdict routing_layers [expr {![llength $layer_faults]}] \
  "signals $SIGNAL_WIRE_LAYERS, clocks $CLOCK_WIRE_LAYERS [join $layer_faults {, }]"

# ======================================================================
# Verdict
# ======================================================================

if {$failures} {
  puts "Floorplan check: fail ($failures)"
  exit 1
}
puts "Floorplan check: pass"
