# ----------------------------------------------------------------------
# check_stage.tcl
# Macro legality and supply connections
# ----------------------------------------------------------------------
# Sourced at the end of the floorplan and placement stages; an illegal
# macro or an unconnected supply pin stops the flow.

set core_box [$block getCoreArea]
set band_low  [expr {round([$core_box xMin] + $BAND_FIRST * [$core_box dx])}]
set band_high [expr {round([$core_box xMin] + $BAND_LAST * [$core_box dx])}]

set faults {}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "$name is not placed"
    continue
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "$name stands [$inst getOrient]"
  }
  if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
      || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
    lappend faults "$name lies outside the core"
  }
  if {[$box xMax] > $band_low && [$box xMin] < $band_high} {
    lappend faults "$name stands in the band"
  }
  foreach {other other_box} $macro_boxes {
    if {[$box xMax] > [lindex $other_box 0] && [$box xMin] < [lindex $other_box 2]
        && [$box yMax] > [lindex $other_box 1] && [$box yMin] < [lindex $other_box 3]} {
      lappend faults "$name overlaps $other"
    }
  }
  lappend macro_boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

if {[llength $faults]} {
  foreach fault [lrange $faults 0 19] {
    puts "Check: $fault"
  }
  error "Check: [llength $faults] faults in macros or supplies"
}
puts "Check: macros legal, every supply pin connected"
