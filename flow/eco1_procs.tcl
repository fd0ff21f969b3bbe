# ----------------------------------------------------------------------
# eco1_procs.tcl
# Edits, placement and records of the ECO steps
# ----------------------------------------------------------------------

set ::eco_cells {}
set ::eco_nets  [dict create]

# ======================================================================
# Netlist edits
# ======================================================================

proc eco_touch {net} {
  dict set ::eco_nets [$net getName] 1
}

proc eco_find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    if {![string match eco1_* $name]} {
      error "ECO: net $name is not in the released layout"
    }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
  }
  return $net
}

proc eco_find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name is not in the layout"
  }
  return $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A released net must still have the driver that the ECO was written for
proc eco_expect {name driver} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the released layout"
  }
  set iterm [eco_driver $net]
  if {$iterm eq "" || ![string equal [[$iterm getInst] getName] $driver]} {
    error "ECO: net $name is not driven by $driver"
  }
}

proc eco_pin_net {inst_name pin} {
  set net [[[eco_find_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "ECO: $inst_name/$pin is not connected"
  }
  $net getName
}

proc eco_cell {master_name name pins} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "ECO: instance $name exists already"
  }
  # Bus bits in flat names are kept escaped, as the released ones are
  set name [string map {\[ \\[ \] \\]} $name]
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "ECO: $master_name has no pin $pin"
    }
    set net [eco_find_net $net_name]
    $iterm connect $net
    eco_touch $net
  }
  lappend ::eco_cells $name
  return $inst
}

proc eco_reconnect {inst_name pin net_name} {
  set iterm [[eco_find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    eco_touch $old
    $iterm disconnect
  }
  set net [eco_find_net $net_name]
  $iterm connect $net
  eco_touch $net
}

# A new flop takes its clock from a leaf net and its place in that leaf
# net's chain right after the given flop, whose direct link to the next
# flop of the same leaf it splits
proc eco_hang_flop {flop_name leaf_name after_name} {
  set flop  [eco_find_inst $flop_name]
  set after [eco_find_inst $after_name]
  set leaf  [$::block findNet $leaf_name]
  if {$leaf eq "NULL" || [$leaf getSigType] ne "CLOCK"} {
    error "ECO: $leaf_name is not a clock net"
  }
  if {[[$after findITerm CLK] getNet] ne $leaf} {
    error "ECO: $after_name is not on $leaf_name"
  }
  set link [[$after findITerm QN] getNet]
  set next ""
  foreach iterm [$link getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      set next $inst
    }
  }
  if {$next eq "" || [[$next findITerm CLK] getNet] ne $leaf} {
    error "ECO: the chain link after $after_name does not reach a flop of $leaf_name directly"
  }
  set enable [[$after findITerm SE] getNet]

  [$flop findITerm CLK] connect $leaf
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect $link
  set next_si [$next findITerm SI]
  $next_si disconnect
  $next_si connect [[$flop findITerm QN] getNet]
  foreach net [list $leaf $enable $link [[$flop findITerm QN] getNet]] {
    eco_touch $net
  }
  puts "ECO: $flop_name on $leaf_name, chain $after_name -> $flop_name -> [$next getName]"
}

# ======================================================================
# Records
# ======================================================================

proc eco_report_edits {} {
  set file [open $::eco_dir/1_netlist_edits.txt w]
  puts $file "# ECO 1 cells added and nets touched, written by flow/eco1_1_netlist.tcl"
  foreach name $::eco_cells {
    set inst [$::block findInst $name]
    puts $file "cell $name [[$inst getMaster] getName]"
  }
  foreach name [lsort [dict keys $::eco_nets]] {
    puts $file "net $name"
  }
  close $file
  puts "ECO: [llength $::eco_cells] cells added, [dict size $::eco_nets] nets touched"
}

proc eco_read_edits {} {
  set ::eco_cells {}
  set ::eco_nets [dict create]
  set file [open $::eco_dir/1_netlist_edits.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^cell (\S+)} $line -> name]} {
      lappend ::eco_cells $name
    } elseif {[regexp {^net (\S+)} $line -> name]} {
      dict set ::eco_nets $name 1
    }
  }
  close $file
}

# ======================================================================
# Placement in free sites
# ======================================================================

# Free sites are those that hold only fill or decap. Each row keeps the
# spans of the other cells and of the placement blockages.
proc eco_fill_cell {inst} {
  regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]
}

proc eco_build_rows {} {
  set ::eco_rows {}
  set ::eco_taken [dict create]
  set ::eco_fill [dict create]
  foreach row [$::block getRows] {
    set box [$row getBBox]
    lappend ::eco_rows [list [$box xMin] [$box xMax] [$box yMin] [$box yMax] \
      [[$row getSite] getWidth] [$row getOrient]]
    dict set ::eco_taken [$box yMin] {}
    dict set ::eco_fill [$box yMin] {}
  }
  foreach inst [$::block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {![dict exists $::eco_taken [$box yMin]]} continue
    if {[eco_fill_cell $inst]} {
      dict lappend ::eco_fill [$box yMin] [list [$box xMin] [$box xMax] $inst]
    } else {
      dict lappend ::eco_taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$::block getBlockages] {
    set box [$blockage getBBox]
    dict for {y spans} $::eco_taken {
      if {$y >= [$box yMin] && $y < [$box yMax]} {
        dict lappend ::eco_taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
}

# Where a new cell's placed neighbours lie: the mean of their pins on the
# cell's nets, leaving out clock, scan-enable and other wide nets
proc eco_target {inst} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] > 20} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
      set box [$neighbour getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The free span nearest to the target in the rows within the search
# distance, the span's sites counted from the row's origin
proc eco_find_site {width target_x target_y reach} {
  set best ""
  set best_cost ""
  foreach row $::eco_rows {
    lassign $row row_x0 row_x1 row_y0 row_y1 site orient
    set row_y [expr {($row_y0 + $row_y1) / 2.0}]
    set distance_y [expr {abs($row_y - $target_y)}]
    if {$distance_y > $reach} continue
    if {$row_x1 < $target_x - $reach || $row_x0 > $target_x + $reach} continue
    set spans [lsort -integer -index 0 [dict get $::eco_taken $row_y0]]
    set start $row_x0
    foreach span [concat $spans [list [list $row_x1 $row_x1]]] {
      lassign $span span_x0 span_x1
      set stop [expr {min($span_x0, $row_x1)}]
      if {$stop - $start >= $width} {
        set x [expr {round($target_x - $width / 2.0)}]
        set x [expr {max($start, min($x, $stop - $width))}]
        set x [expr {$row_x0 + (($x - $row_x0 + $site - 1) / $site) * $site}]
        if {$x + $width > $stop} {
          set x [expr {$x - $site}]
        }
        if {$x >= $start} {
          set cost [expr {abs($x + $width / 2.0 - $target_x) + $distance_y}]
          if {$best_cost eq "" || $cost < $best_cost} {
            set best_cost $cost
            set best [list $x $row_y0 $orient]
          }
        }
      }
      set start [expr {max($start, $span_x1)}]
    }
  }
  return $best
}

# Places a cell at the site found, taking out the fill under it
proc eco_place_cell {inst reach} {
  set target [eco_target $inst]
  if {$target eq ""} {
    return 0
  }
  lassign $target target_x target_y
  set width [[$inst getMaster] getWidth]
  set site [eco_find_site $width $target_x $target_y $reach]
  if {$site eq ""} {
    error "ECO: no free site for [$inst getName] within [expr {$reach / $::dbu}] um"
  }
  lassign $site x y orient
  set kept {}
  foreach fill [dict get $::eco_fill $y] {
    lassign $fill fill_x0 fill_x1 fill_inst
    if {$fill_x0 < $x + $width && $fill_x1 > $x} {
      lappend ::eco_fill_removed [$fill_inst getName]
      odb::dbInst_destroy $fill_inst
    } else {
      lappend kept $fill
    }
  }
  dict set ::eco_fill $y $kept
  dict lappend ::eco_taken $y [list $x [expr {$x + $width}]]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set moved [expr {(abs($x + $width / 2.0 - $target_x) + abs($y - $target_y)) / $::dbu}]
  puts [format "ECO: placed %s at (%.3f, %.3f) %s, %.2f um from its neighbours' mean" \
    [$inst getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $orient $moved]
  return 1
}

# Cells with placed neighbours go first; a cell whose neighbours are all
# new waits for them
proc eco_place_all {names reach} {
  set ::eco_fill_removed {}
  eco_build_rows
  set waiting $names
  while {[llength $waiting]} {
    set still {}
    foreach name $waiting {
      if {![eco_place_cell [eco_find_inst $name] $reach]} {
        lappend still $name
      }
    }
    if {[llength $still] == [llength $waiting]} {
      error "ECO: no placed neighbour for [join $still {, }]"
    }
    set waiting $still
  }
  puts "ECO: [llength $names] cells placed, [llength $::eco_fill_removed] fill cells taken out"
}

# ======================================================================
# Timing of the new paths
# ======================================================================

# The new paths are those through a touched net. Their worst slack and
# the ends that miss, for one check at one scene, with the mode set.
proc eco_paths {mode delay scene} {
  set_mode $mode
  set nets [get_nets [dict keys $::eco_nets]]
  find_timing_paths -through $nets -path_delay $delay -scene $scene \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack
}

proc eco_worst {mode delay scene} {
  set paths [eco_paths $mode $delay $scene]
  set_mode func
  if {![llength $paths]} {
    error "ECO: no $delay path through the touched nets at $scene"
  }
  get_property [lindex $paths 0] slack
}

proc eco_hold_misses {aim} {
  set misses [dict create]
  foreach {mode scene} {func fast shift shift_fast} {
    foreach path [eco_paths $mode min $scene] {
      set slack [get_property $path slack]
      if {$slack >= $aim} break
      set pin [get_full_name [get_property $path endpoint]]
      if {![dict exists $misses $pin] || [dict get $misses $pin] > $slack} {
        dict set misses $pin $slack
      }
    }
  }
  set_mode func
  return $misses
}

# ======================================================================
# Scan chains as stitched
# ======================================================================

proc eco_chain_stops {net} {
  set stops {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending net]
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
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $stops
}

proc eco_write_chains {path} {
  set file [open $path w]
  puts $file "# chain clock length first last"
  set index 0
  foreach {clock count} $::SCAN_CHAINS {
    for {set chain 0} {$chain < $count} {incr chain} {
      set members {}
      set stops [eco_chain_stops [[$::block findBTerm "$::SCAN_IN\[$index\]"] getNet]]
      while {1} {
        if {[llength $stops] != 1} {
          error "ECO: chain $index branches or breaks after [llength $members] flops"
        }
        lassign [lindex $stops 0] kind stop
        if {$kind eq "port"} break
        lappend members [string map {\\ {}} [$stop getName]]
        set stops [eco_chain_stops [[$stop findITerm QN] getNet]]
      }
      puts $file "$index $clock [llength $members] [lindex $members 0] [lindex $members end]"
      incr index
    }
  }
  close $file
}
