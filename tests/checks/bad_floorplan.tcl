# ----------------------------------------------------------------------
# bad_floorplan.tcl
# A placed database spoiled on purpose, for the floorplan check to fail
# ----------------------------------------------------------------------
# Reads BAD_INPUT (a placed checkpoint), then turns a macro and moves it
# into the band, moves a hop pin to the top edge, cuts a scan link, puts
# an M7 strap into the band, narrows the band's blockage to one M7 track
# fewer than a third of the die's, swaps two thirds of the LVT cells to SLVT
# and, where the layout has spare cells, drives a net from one spare and
# cuts another's tie. Where the settings give a macro table, it also
# turns the pin-channel macro in place and moves a cell into its channel.
# It writes BAD_OUTPUT. make check-floorplan-selftest expects the
# floorplan check to fail on it for each of these targets.

read_db $::env(BAD_INPUT)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# Settings of the level
source flow/settings/platform.tcl
source flow/settings/floorplan.tcl

# Macro turned by 90 degrees, in the middle of the band
set macro [$block findInst u_odd0.u_macro]
$macro setPlacementStatus PLACED
$macro setOrient R90
$macro setLocation [expr {[$die xCenter] - 10 * $dbu}] [expr {60 * $dbu}]

# The pin-channel macro (or the table's first) turned in place to the
# other mirror, and a placed cell moved against its pin edge as the
# table orients it, inside the channel
if {[info exists MACRO_PLACES]} {
  if {[info exists MACRO_PIN_CHANNELS]} {
    set name [lindex $MACRO_PIN_CHANNELS 0]
  } else {
    set name [lindex $MACRO_PLACES 0]
  }
  foreach {entry x y orientation} $MACRO_PLACES {
    if {$entry eq $name} {
      set table_orientation $orientation
    }
  }
  set turned ""
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lindex [split [string map {\\ ""} [$inst getName]] ./] 0] eq $name} {
      set turned $inst
    }
  }
  if {$turned eq "" || ![info exists table_orientation]} {
    error "Spoiler: no macro $name in the table and the design"
  }
  set box [$turned getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x_low y_low x_high y_high
  set turn [expr {$table_orientation eq "MY" ? "R0" : "MY"}]
  $turned setPlacementStatus PLACED
  $turned setOrient $turn
  $turned setLocation $x_low $y_low
  puts "Spoiled target: macro_places, [$turned getName] turned $turn where the table gives $table_orientation"

  if {[info exists MACRO_PIN_CHANNELS]} {
    set moved ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]
          || [string match spare_* [$inst getName]]} continue
      set moved $inst
      break
    }
    if {$moved eq ""} {
      error "Spoiler: no placed cell to move into the $name channel"
    }
    if {$table_orientation eq "MY"} {
      set x $x_high
    } else {
      set x [expr {$x_low - [[$moved getMaster] getWidth]}]
    }
    $moved setLocation $x [expr {($y_low + $y_high) / 2}]
    puts "Spoiled target: pin_channels, [$moved getName] moved into the $name pin channel"
  }
}

# A west pin on the north edge
set bterm [$block findBTerm hop_sum_valid]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {50 * $dbu}] [expr {[$die yMax] - 100}] [expr {50 * $dbu + 100}] [$die yMax]
$bpin setPlacementStatus PLACED

# The first scan link found, cut
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {[string match spare_* [$inst getName]]} continue
  if {$si ne "NULL" && [$si getNet] ne "NULL"} {
    $si disconnect
    break
  }
}

# A VDD strap on M7 across the band's middle
set swire [odb::dbSWire_create [$block findNet VDD] ROUTED]
odb::dbSBox_create $swire [$tech findLayer M7] [$die xCenter] [expr {10 * $dbu}] \
  [expr {[$die xCenter] + 544}] [expr {50 * $dbu}] STRIPE

# The band's blockage narrowed to one whole M7 track fewer than a third
# of the die's
set band_layer [$tech findLayer $BAND_LAYER]
set half_width [expr {[$band_layer getWidth] / 2}]
set die_tracks 0
foreach x [[$block findTrackGrid $band_layer] getGridX] {
  if {$x - $half_width >= [$die xMin] && $x + $half_width <= [$die xMax]} {
    incr die_tracks
  }
}
set third_tracks [expr {($die_tracks + 2) / 3}]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne $band_layer} continue
  set tracks {}
  foreach x [[$block findTrackGrid $band_layer] getGridX] {
    if {$x - $half_width >= [$box xMin] && $x + $half_width <= [$box xMax]} {
      lappend tracks $x
    }
  }
  if {[llength $tracks] < $third_tracks} continue
  set low  [$box xMin]
  set high [expr {[lindex $tracks [expr {$third_tracks - 2}]] + $half_width}]
  set bottom [$box yMin]
  set top    [$box yMax]
  odb::dbObstruction_destroy $obstruction
  odb::dbObstruction_create $block $band_layer $low $bottom $high $top
  puts "Spoiled target: band_tracks, the band's blockage holds [expr {$third_tracks - 1}] whole tracks"
  break
}

# Two of every three LVT cells swapped to their SLVT twins
set count 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  incr count
  if {[$inst isDoNotTouch] || ![string match *_ASAP7_75t_L $name] || [string match TAPCELL* $name] || $count % 3 == 0} continue
  set twin [[ord::get_db] findMaster [regsub {_L$} $name _SL]]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# A spare gate's output on a net of its own, and a spare flop's clock
# cut from its tie. dont_touch on the cells and the tie net bars both
# edits, so it is lifted for each and set again.
set gate ""
set flop ""
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} continue
  set master [[$inst getMaster] getName]
  if {$gate eq "" && [string match AND2* $master]} {
    set gate $inst
  }
  if {$flop eq "" && [string match SDFH* $master]} {
    set flop $inst
  }
}
if {$gate ne "" && $flop ne ""} {
  $gate setDoNotTouch 0
  [$gate findITerm Y] connect [odb::dbNet_create $block spoiled_spare_output]
  $gate setDoNotTouch 1
  set tie_net [[$flop findITerm CLK] getNet]
  $flop setDoNotTouch 0
  $tie_net setDoNotTouch 0
  [$flop findITerm CLK] disconnect
  $flop setDoNotTouch 1
  $tie_net setDoNotTouch 1
  puts "Spoiled: [$gate getName]/Y driving a net, [$flop getName]/CLK cut from its tie"
}

write_db $::env(BAD_OUTPUT)
