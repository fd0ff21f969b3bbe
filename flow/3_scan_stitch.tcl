# ----------------------------------------------------------------------
# 3_scan_stitch.tcl
# Scan chains stitched by location
# ----------------------------------------------------------------------
# Run after the first global placement. Each clock's scan flops are
# ordered along a serpentine over horizontal stripes, one stripe a chain,
# so that neighbours in a chain are neighbours on the die and share a
# branch of the clock tree. SDFH cells have only QN, so every chain
# inverts at each stage.

source flow/settings/scan.tcl

proc plain_name {inst} {
  string map {\\ ""} [$inst getName]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# ======================================================================
# Scan flops by clock
# ======================================================================

# Spare flops (spare_*) stay off the chains, their inputs tied low
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set scan_flops [plain_name $inst] $inst
  }
}

set domain_flops {}
set assigned {}
foreach {clock chains} $SCAN_CHAINS {
  set names {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [get_full_name $cell]
    if {[dict exists $scan_flops $name] && ![dict exists $assigned $name]} {
      lappend names $name
      dict set assigned $name $clock
    }
  }
  dict set domain_flops $clock $names
}

set stray [lmap name [dict keys $scan_flops] {
  if {[dict exists $assigned $name]} continue
  set name
}]
if {[llength $stray]} {
  error "Scan: [llength $stray] scan flops on no chain clock, such as [lindex $stray 0]"
}

# ======================================================================
# Order
# ======================================================================

set core_box [$block getCoreArea]

# Serpentine position: stripe first, then x, running back in odd stripes
proc serpentine_key {x y stripes} {
  set height [expr {double([$::core_box dy]) / $stripes}]
  set stripe [expr {min($stripes - 1, int(($y - [$::core_box yMin]) / $height))}]
  if {$stripe % 2} {
    set x [expr {[$::core_box xMax] - $x}]
  }
  expr {$stripe * 10.0 * [$::core_box dx] + $x}
}

proc serpentine_order {names stripes} {
  set keyed {}
  foreach name $names {
    lassign [inst_center [dict get $::scan_flops $name]] x y
    lappend keyed [list [serpentine_key $x $y $stripes] $name]
  }
  lmap item [lsort -real -index 0 $keyed] { lindex $item 1 }
}

set chain_index 0
set chains {}
foreach {clock chain_count} $SCAN_CHAINS {
  set names [dict get $domain_flops $clock]

  # Segments take one place in the order, at their centre
  set items {}
  set segment_members {}
  foreach pattern $SCAN_SEGMENTS {
    set members [lsearch -all -inline -glob $names $pattern]
    if {![llength $members]} continue
    set sum_x 0
    set sum_y 0
    foreach name $members {
      lassign [inst_center [dict get $scan_flops $name]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $members]
    set key [serpentine_key [expr {$sum_x / $count}] [expr {$sum_y / $count}] $chain_count]
    lappend items [list $key [serpentine_order $members 1]]
    foreach name $members {
      dict set segment_members $name $pattern
    }
  }
  foreach name $names {
    if {[dict exists $segment_members $name]} continue
    lassign [inst_center [dict get $scan_flops $name]] x y
    lappend items [list [serpentine_key $x $y $chain_count] [list $name]]
  }
  set order [concat {*}[lmap item [lsort -real -index 0 $items] { lindex $item 1 }]]

  # Cuts at equal lengths, moved off any segment
  set total [llength $order]
  set cuts {0}
  for {set chain 1} {$chain < $chain_count} {incr chain} {
    set cut [expr {round(double($chain) * $total / $chain_count)}]
    while {$cut > [lindex $cuts end] + 1 && $cut < $total
           && [dict exists $segment_members [lindex $order $cut]]
           && [dict exists $segment_members [lindex $order [expr {$cut - 1}]]]} {
      incr cut -1
    }
    lappend cuts $cut
  }
  lappend cuts $total

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set members [lrange $order [lindex $cuts $chain] [expr {[lindex $cuts [expr {$chain + 1}]] - 1}]]
    if {![llength $members]} {
      error "Scan: chain $chain_index of $clock is empty"
    }
    if {[llength $members] > $SCAN_MAX_LENGTH} {
      error "Scan: chain $chain_index of $clock holds [llength $members] flops, over $SCAN_MAX_LENGTH"
    }

    # Move a synchroniser's first stage off the end of the chain
    set last [expr {[llength $members] - 1}]
    if {[matches_any [lindex $members $last] $SCAN_NOT_LAST]} {
      for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $members $index]
        if {![matches_any $name $SCAN_NOT_LAST] && ![dict exists $segment_members $name]} break
      }
      if {$index < 0} {
        error "Scan: chain $chain_index can only end on a synchroniser"
      }
      set members [concat [lreplace $members $index $index] [list [lindex $members $index]]]
    }

    lappend chains [list $chain_index $clock $members]
    incr chain_index
  }
}

# ======================================================================
# Stitch
# ======================================================================

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "Scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

# The scan output port keeps its buffer, which is moved from the tie
# cell of the RTL to the last flop of the chain.
proc drive_port {name net} {
  set bterm [$::block findBTerm $name]
  set port_net [$bterm getNet]
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set input [$driver findITerm A]
      if {[string match BUF* [[$driver getMaster] getName]] && $input ne "NULL"} {
        $input disconnect
        $input connect $net
        return
      }
    }
    $bterm disconnect
  }
  $bterm connect $net
}

set report [open $results_dir/3_scan_chains.txt w]
puts $report "# chain clock length first last"
foreach chain $chains {
  lassign $chain index clock members
  set previous [port_net "$SCAN_IN\[$index\]"]
  foreach name $members {
    set inst [dict get $scan_flops $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  drive_port "$SCAN_OUT\[$index\]" $previous
  puts $report "$index $clock [llength $members] [lindex $members 0] [lindex $members end]"
  puts "Scan: chain $index on $clock, [llength $members] flops"
}
close $report

set unused_ports [expr {[llength [get_ports $SCAN_IN\[*\]]] - [llength $chains]}]
if {$unused_ports} {
  error "Scan: $unused_ports scan ports without a chain"
}
