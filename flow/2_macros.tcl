# ----------------------------------------------------------------------
# 2_macros.tcl
# Macro placement from the data flow
# ----------------------------------------------------------------------

# ======================================================================
# Macros by wrapper instance
# ======================================================================

set macro_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set path [string map {\\ ""} [$inst getName]]
    dict set macro_insts [lindex [split $path ./] 0] $inst
  }
}

proc macro_size {name} {
  set master [[dict get $::macro_insts $name] getMaster]
  list [expr {[$master getWidth] / double($::dbu)}] [expr {[$master getHeight] / double($::dbu)}]
}

# Signal pins of the macro that stands on either side of a channel
proc macro_pins {name} {
  set count 0
  foreach mterm [[[dict get $::macro_insts $name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      incr count
    }
  }
  return $count
}

# ======================================================================
# Channels
# ======================================================================

# A channel between facing pin edges must take every pin net out on the
# vertical layers, with a share of their tracks.
set tracks_per_um 0.0
foreach layer_name $MACRO_CHANNEL_LAYERS {
  set layer [$tech findLayer $layer_name]
  set tracks_per_um [expr {$tracks_per_um + $dbu / double([$layer getPitch])}]
}

proc channel_width {pins} {
  set width [expr {$pins / ($::tracks_per_um * $::MACRO_CHANNEL_TRACK_SHARE)}]
  expr {ceil($width / $::site_width) * $::site_width}
}


# ======================================================================
# Placement
# ======================================================================

# Every signal pin of a macro lies on M4 along its west edge in R0, so a
# macro stands R0 (pins west) or MY (pins east), its back to the core
# edge where it can.
#
#   west third                 middle third (band)       east third
#   [u_halo0> <u_halo1]                                 <u_even0]
#   [u_halo2> <u_halo3]                                 <u_even1]
#   [u_odd0>
#   [u_odd1>                              <u_clover0][u_clover1> <u_clover2]
#
# The pins sit on the M4 track grid when the macro's y is a multiple of
# the M4 pitch, as the core origin is; x follows the placement sites.
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]

proc site_floor {x} {
  expr {floor(($x + 1e-6) / $::site_width) * $::site_width}
}

proc place_at {name x y orientation} {
  set x [expr {$::core_llx + [site_floor $x]}]
  set y [expr {$::core_lly + floor(($y + 1e-6) / $::m4_pitch) * $::m4_pitch}]
  place_macro -macro_name [[dict get $::macro_insts $name] getName] \
    -location [list $x $y] -orientation $orientation -exact
}

# A design whose settings give a table of macro places (MACRO_PLACES:
# wrapper instance, x and y of the lower left corner from the core's
# origin in um, orientation) is placed from it; otherwise the release's
# arrangement below is built from the macros' sizes.
if {[info exists MACRO_PLACES]} {
  foreach {name x y orientation} $MACRO_PLACES {
    if {![dict exists $macro_insts $name]} {
      error "Floorplan: no macro wrapper $name"
    }
    place_at $name $x $y $orientation
  }
  if {[llength $MACRO_PLACES] / 4 != [dict size $macro_insts]} {
    error "Floorplan: [expr {[llength $MACRO_PLACES] / 4}] macro places for [dict size $macro_insts] macros"
  }
} else {
  set halo_channel   [channel_width [expr {[macro_pins u_halo0] + [macro_pins u_halo1]}]]
  set clover_channel [channel_width [expr {[macro_pins u_clover1] + [macro_pins u_clover2]}]]

  puts [format "Floorplan: halo channel %.3f um, clover channel %.3f um" $halo_channel $clover_channel]

  lassign [macro_size u_odd0]    spinor_width spinor_height
  lassign [macro_size u_halo0]   halo_width   halo_height
  lassign [macro_size u_clover0] clover_width clover_height

  set stack_gap $MACRO_STACK_GAP
  set west_height [expr {2 * $spinor_height + 2 * $halo_height + 2 * $stack_gap}]
  set east_height [expr {2 * $spinor_height + $clover_height + $stack_gap}]
  if {$west_height > $core_height || $east_height > $core_height} {
    error "Floorplan: macro columns of [format %.1f $west_height] and [format %.1f $east_height] um exceed the core height"
  }

  # Odd spinor bank, west edge, pins east to the merge and the lanes
  place_at u_odd1 0 0                 MY
  place_at u_odd0 0 [expr {$spinor_height + $stack_gap}] MY

  # Halo bank by the ingress, two mirrored pairs around their channels
  set halo_top [expr {$core_height - $halo_height}]
  set halo_right [expr {$halo_width + $halo_channel}]
  place_at u_halo0 0           $halo_top                           MY
  place_at u_halo1 $halo_right $halo_top                           R0
  set halo_low [expr {$halo_top - $halo_height - $stack_gap}]
  place_at u_halo2 0           $halo_low                           MY
  place_at u_halo3 $halo_right $halo_low                           R0

  # Even spinor bank, east edge, pins west to the gather
  set even_left [site_floor [expr {$core_width - $spinor_width}]]
  place_at u_even0 $even_left [expr {$core_height - $spinor_height}]     R0
  place_at u_even1 $even_left [expr {$core_height - 2 * $spinor_height - $stack_gap}] R0

  # Clover bank on the south edge, u_clover0 facing the lanes, u_clover1 and
  # u_clover2 facing each other across their channel
  set clover2_left [site_floor [expr {$core_width - $clover_width}]]
  set clover1_left [site_floor [expr {$clover2_left - $clover_channel - $clover_width}]]
  set clover0_left [site_floor [expr {$clover1_left - $stack_gap - $clover_width}]]
  place_at u_clover2 $clover2_left 0 R0
  place_at u_clover1 $clover1_left 0 MY
  place_at u_clover0 $clover0_left 0 R0

}

foreach inst [dict values $macro_insts] {
  $inst setPlacementStatus FIRM
}

# ======================================================================
# Pin channels
# ======================================================================

# A macro whose pins face open logic, not another macro, keeps a channel
# free of cells along its pin edge, as wide as channel_width gives for its
# pins, so that its pin nets fan out to the logic (MACRO_PIN_CHANNELS:
# wrapper instances). The rows under it are cut with the taps.
if {[info exists MACRO_PIN_CHANNELS]} {
  foreach name $MACRO_PIN_CHANNELS {
    set inst  [dict get $macro_insts $name]
    set box   [$inst getBBox]
    set depth [expr {round([channel_width [macro_pins $name]] * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
      set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
    } else {
      set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
    }
    odb::dbBlockage_create $block {*}$strip
    puts [format "Floorplan: %s pin channel %.3f um wide for %d pins" \
      $name [expr {$depth / double($dbu)}] [macro_pins $name]]
  }
}

# ======================================================================
# Blockages between macro backs
# ======================================================================

# Gaps between two macros whose facing edges carry no pins are too
# narrow for useful logic and would only hold cells without taps.
set back_gap_limit $MACRO_BACK_GAP_LIMIT
set back_blockages {}
foreach {name_a inst_a} $macro_insts {
  set box_a [$inst_a getBBox]
  foreach {name_b inst_b} $macro_insts {
    if {$name_a eq $name_b} continue
    set box_b [$inst_b getBBox]
    set x_low  [expr {max([$box_a xMin], [$box_b xMin])}]
    set x_high [expr {min([$box_a xMax], [$box_b xMax])}]
    set y_low  [expr {max([$box_a yMin], [$box_b yMin])}]
    set y_high [expr {min([$box_a yMax], [$box_b yMax])}]

    # b above a
    set gap [expr {[$box_b yMin] - [$box_a yMax]}]
    if {$x_high > $x_low && $gap > 0 && $gap < $back_gap_limit * $dbu} {
      lappend back_blockages [list $x_low [$box_a yMax] $x_high [$box_b yMin]]
    }

    # b right of a, neither facing edge with pins
    set gap [expr {[$box_b xMin] - [$box_a xMax]}]
    if {$y_high > $y_low && $gap > 0 && $gap < $back_gap_limit * $dbu
        && [$inst_a getOrient] ne "MY" && [$inst_b getOrient] ne "R0"} {
      lappend back_blockages [list [$box_a xMax] $y_low [$box_b xMin] $y_high]
    }
  }
}

# A gap between a macro back and the core edge is closed too
foreach inst [dict values $macro_insts] {
  set box [$inst getBBox]
  set top_gap [expr {round($core_ury * $dbu) - [$box yMax]}]
  if {$top_gap > 0 && $top_gap < $back_gap_limit * $dbu} {
    lappend back_blockages [list [$box xMin] [$box yMax] [$box xMax] [expr {round($core_ury * $dbu)}]]
  }
  set right_gap [expr {round($core_urx * $dbu) - [$box xMax]}]
  if {$right_gap > 0 && $right_gap < $back_gap_limit * $dbu && [$inst getOrient] eq "R0"} {
    lappend back_blockages [list [$box xMax] [$box yMin] [expr {round($core_urx * $dbu)}] [$box yMax]]
  }
}

foreach box $back_blockages {
  odb::dbBlockage_create $block {*}$box
}
puts "Floorplan: [llength $back_blockages] blockages between macro backs"
