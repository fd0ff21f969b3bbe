# ----------------------------------------------------------------------
# eco2_1_edit.tcl
# ECO 2 connections through the grade's spare cells
# ----------------------------------------------------------------------

source flow/settings/eco2.tcl
read_db $::env(BASE_RESULTS_DIR)/6_final.odb

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ======================================================================
# Lookups
# ======================================================================

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name is not in the grade's layout"
  }
  return $inst
}

proc find_iterm {ref} {
  set slash [string last / $ref]
  set inst  [find_inst [string range $ref 0 [expr {$slash - 1}]]]
  set iterm [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
  if {$iterm eq "NULL"} {
    error "ECO: no pin $ref"
  }
  return $iterm
}

# A pin names the net that it is on; any other name is a new net
proc find_net {ref} {
  if {[string first / $ref] < 0} {
    return $ref
  }
  set net [[find_iterm $ref] getNet]
  if {$net eq "NULL"} {
    error "ECO: $ref is not connected"
  }
  return [$net getName]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# ======================================================================
# Registers of the change
# ======================================================================

# The comparison of the patched RTL's synthesis with the grade's netlist
# must name exactly the registers that the edits below are written for
set compared {}
set file [open $eco_dir/1_compare.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] eq "differs"} {
    lappend compared [lindex $line 1]
  }
}
close $file
if {[lsort $compared] ne [lsort $ECO2_REGISTERS]} {
  error "ECO: the comparison finds [lsort $compared], the edits are written for [lsort $ECO2_REGISTERS]"
}
puts "ECO: the comparison finds the [llength $compared] registers of the edits"

# ======================================================================
# Cells that the change reuses
# ======================================================================

foreach {name cell pins} $ECO2_EXPECT {
  set inst [find_inst $name]
  if {[[$inst getMaster] getName] ne $cell} {
    error "ECO: $name is [[$inst getMaster] getName], not $cell"
  }
  foreach {pin ref} $pins {
    if {[find_net $name/$pin] ne [find_net $ref]} {
      error "ECO: $name/$pin does not join $ref"
    }
  }
}

# Every net is resolved before the first edit
set gate_nets {}
foreach {gate cell pins} $ECO2_GATES {
  foreach {pin ref} $pins {
    dict set gate_nets $gate $pin [find_net $ref]
  }
}
set move_nets {}
foreach {ref target} $ECO2_MOVES {
  lappend move_nets $ref [find_net $target]
}

# ======================================================================
# Spare choice
# ======================================================================

# A spare is unused while every input sits on its group's tie net and
# its output is open.
proc spare_unused {inst} {
  if {![string match spare_* [$inst getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL"} {
        return 0
      }
    } elseif {$net eq "NULL" || ![string match spare_*_low [$net getName]]} {
      return 0
    }
  }
  return 1
}

# The logic that a gate joins: the drivers of its input nets and the
# pins that move onto its output net
proc joined_insts {pins} {
  set insts {}
  foreach {pin net_name} $pins {
    set net [$::block findNet $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend insts [$iterm getInst]
        }
      }
    }
    foreach {ref target} $::move_nets {
      if {$target eq $net_name} {
        lappend insts [[find_iterm $ref] getInst]
      }
    }
  }
  return $insts
}

set used {}
set spare_rows {}
foreach {gate cell pins} $ECO2_GATES {
  set joined [joined_insts [dict get $gate_nets $gate]]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $joined {
    lassign [centre $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set target_x [expr {$sum_x / [llength $joined]}]
  set target_y [expr {$sum_y / [llength $joined]}]

  set best ""
  set best_distance 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $cell || [$inst getName] in $used || ![spare_unused $inst]} {
      continue
    }
    lassign [centre $inst] x y
    set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "ECO: no unused spare $cell for $gate"
  }
  lappend used [$best getName]
  dict set spare_of $gate $best

  set farthest 0.0
  lassign [centre $best] x y
  foreach inst $joined {
    lassign [centre $inst] joined_x joined_y
    set farthest [expr {max($farthest, abs($x - $joined_x) + abs($y - $joined_y))}]
  }
  regexp {^spare_([0-9]+)_([0-9]+)_} [$best getName] -> column row
  lappend spare_rows [format "%-14s %-22s %-14s %-6s %8.2f %8.2f %8.2f %8.2f" \
    $gate $cell [$best getName] "$column,$row" $x $y $best_distance $farthest]
}

# ======================================================================
# Edits
# ======================================================================

set pin_changes {}

proc move_pin {iterm net_name} {
  set old [$iterm getNet]
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$old ne "NULL"} {
    lappend ::pin_changes "remove [$old getName] $name"
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
    $net setSigType SIGNAL
    lappend ::pin_changes "new $net_name"
  }
  $iterm connect $net
  lappend ::pin_changes "add $net_name $name"
}

# Spare inputs leave their tie, and the output joins its new net. The
# floorplan made the spares and their ties dont_touch; a used spare is
# made so again once it is joined.
foreach {gate cell pins} $ECO2_GATES {
  set inst [dict get $spare_of $gate]
  $inst setDoNotTouch 0
  dict for {pin net_name} [dict get $gate_nets $gate] {
    set iterm [$inst findITerm $pin]
    set tie [$iterm getNet]
    if {$tie ne "NULL"} {
      set tie_touch [$tie isDoNotTouch]
      $tie setDoNotTouch 0
    }
    move_pin $iterm $net_name
    if {$tie ne "NULL"} {
      $tie setDoNotTouch $tie_touch
    }
  }
  $inst setDoNotTouch 1
}

foreach {ref net_name} $move_nets {
  move_pin [find_iterm $ref] $net_name
}

# ======================================================================
# Records
# ======================================================================

set file [open $eco_dir/1_spares_used.txt w]
puts $file "# Spares used by ECO 2, written by flow/eco2_1_edit.tcl"
puts $file "# distance: from the centre of the logic joined, and to the farthest cell of it (um, Manhattan)"
puts $file [format "# %-12s %-22s %-14s %-6s %8s %8s %8s %8s" gate cell spare group x y centre farthest]
puts $file [join $spare_rows "\n"]
close $file

# DEF carries neither dont_touch nor the FIRM and LOCKED placement
# status, so the final step sets them again from this list
set file [open $eco_dir/1_attributes.txt w]
puts $file "# dont_touch and placement status that DEF does not carry, written by flow/eco2_1_edit.tcl"
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[$inst isDoNotTouch] || $status in {FIRM LOCKED}} {
    puts $file [list inst [$inst getName] $status [$inst isDoNotTouch]]
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    puts $file [list net [$net getName]]
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] in {FIRM LOCKED}} {
      puts $file [list pin [$bterm getName] [$pin getPlacementStatus]]
    }
  }
}
close $file

set file [open $eco_dir/1_pin_changes.txt w]
puts $file "# Pins that ECO 2 moves, by net, written by flow/eco2_1_edit.tcl"
puts $file [join $pin_changes "\n"]
close $file

foreach row $spare_rows {
  puts "ECO: spare $row"
}
puts "ECO: [llength [lsearch -all $pin_changes {add *}]] pins moved, [llength [lsearch -all $pin_changes {new *}]] new nets"
write_db  $eco_dir/1_edit.odb
write_def $eco_dir/1_edit.def
