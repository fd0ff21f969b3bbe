# ----------------------------------------------------------------------
# eco2_2_route.tcl
# ECO 2 wiring with every other wire held
# ----------------------------------------------------------------------
# A scratch session from the edited DEF. Every net keeps its wiring as
# special wires that the router may not move, a pin that leaves a net
# drops only the cut onto it, and a pin that joins a net is routed
# to that net's nearest pin through a tap net of its own. flow/eco2_splice.py
# then writes the new wiring into the edited DEF.

source flow/settings/platform.tcl
source flow/settings/route.tcl
source flow/settings/eco2.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}

set eco_dir $::env(ECO_DIR)
read_def $eco_dir/1_edit.def
set_thread_count $::env(NUM_THREADS)
set block [ord::get_db_block]

proc find_iterm {ref} {
  set slash [string last / $ref]
  set inst  [$::block findInst [string range $ref 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "ECO: no instance for $ref"
  }
  return [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
}

# ======================================================================
# Pin changes
# ======================================================================

set new_nets {}
set removed {}
set added {}
set file [open $eco_dir/1_pin_changes.txt]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  switch [lindex $line 0] {
    new     { lappend new_nets [lindex $line 1] }
    remove  { dict lappend removed [lindex $line 1] [lindex $line 2] }
    add     { lappend added [lindex $line 1] [lindex $line 2] }
  }
}
close $file

# A pin that joins a new net is routed with it
set taps {}
foreach {net_name ref} $added {
  if {$net_name ni $new_nets} {
    lappend taps $net_name $ref
  }
}

# ======================================================================
# Held wiring
# ======================================================================

proc overlaps {box x_min y_min x_max y_max} {
  expr {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min}
}

# The shapes of the pins that leave a net, by layer
proc leaving_pins {net} {
  set boxes {}
  if {[dict exists $::removed [$net getName]]} {
    foreach ref [dict get $::removed [$net getName]] {
      set iterm [find_iterm $ref]
      foreach box [[$iterm getMTerm] getMPins] {
        foreach geometry [$box getGeometry] {
          set rect [odb::Rect]
          $rect init [$geometry xMin] [$geometry yMin] [$geometry xMax] [$geometry yMax]
          [[$iterm getInst] getTransform] apply $rect
          lappend boxes [list [[$geometry getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }
      }
    }
  }
  return $boxes
}

set cut_file [open $eco_dir/2_cuts_removed.txt w]
puts $cut_file "# Cuts taken off pins that leave their net: net via x y, written by flow/eco2_2_route.tcl"
set itr   [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set cuts_removed 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getName] in $new_nets} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set pins [leaving_pins $net]
  set swire [odb::dbSWire_create $net ROUTED]
  $itr begin $wire
  while {[$itr next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
      set leaving 0
      foreach pin $pins {
        if {[[$via getBottomLayer] getName] eq [lindex $pin 0] && [overlaps $shape {*}[lrange $pin 1 end]]} {
          set leaving 1
        }
      }
      if {$leaving} {
        puts $cut_file "[$net getName] [$via getName] $x $y"
        incr cuts_removed
        continue
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      # A wire that runs onto a leaving pin would need cutting, which
      # the change does not do
      foreach pin $pins {
        if {[[$shape getTechLayer] getName] eq [lindex $pin 0] && [overlaps $shape {*}[lrange $pin 1 end]]} {
          error "ECO: a wire of [$net getName] runs onto a pin that leaves it"
        }
      }
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
close $cut_file
puts "ECO: $held nets held, $cuts_removed cuts removed"

# ======================================================================
# Tap nets
# ======================================================================

# Each joining pin is routed to the nearest pin that stays on its net;
# both sit on the tap net here, and the tap's wiring joins the net in
# the splice.
set tap_file [open $eco_dir/2_taps.txt w]
puts $tap_file "# Tap nets of ECO 2: tap net, the net it joins, joining pin, anchor pin, written by flow/eco2_2_route.tcl"
set index 0
foreach {net_name ref} $taps {
  set net   [$block findNet $net_name]
  set iterm [find_iterm $ref]
  set box   [$iterm getBBox]
  set best ""
  set best_distance 0
  foreach other [$net getITerms] {
    if {$other eq $iterm || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    set other_box [$other getBBox]
    set distance [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set tap [odb::dbNet_create $block eco2_tap_$index]
  $tap setSigType SIGNAL
  set anchor "[[$best getInst] getName]/[[$best getMTerm] getName]"
  $iterm disconnect
  $best disconnect
  $iterm connect $tap
  $best connect $tap
  puts $tap_file "eco2_tap_$index $net_name $ref $anchor"
  incr index
}
close $tap_file

# ======================================================================
# Routing
# ======================================================================

set_routing_layers -signal $ECO2_BOTTOM_LAYER-$ECO2_TOP_LAYER
global_route -congestion_report_file $eco_dir/2_route_congestion.rpt

file delete $eco_dir/2_route_drc.rpt
detailed_route -output_drc $eco_dir/2_route_drc.rpt \
  -bottom_routing_layer $ECO2_BOTTOM_LAYER -top_routing_layer $ECO2_TOP_LAYER \
  -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -verbose 1

set violations 0
if {[file exists $eco_dir/2_route_drc.rpt]} {
  set file [open $eco_dir/2_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "ECO: routed [expr {[llength $new_nets] + $index}] nets on $ECO2_BOTTOM_LAYER to $ECO2_TOP_LAYER, $violations router violations"
write_def $eco_dir/2_route_scratch.def
