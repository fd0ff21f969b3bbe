# ----------------------------------------------------------------------
# 4_scan_restitch.tcl
# Scan chains reordered by leaf clock net
# ----------------------------------------------------------------------
# Sourced by the clock tree stage once the tree and its joins stand. The
# stitch by location leaves neighbours on different leaf nets, often
# behind different clock gates, and the early launch against the late
# capture at FF cost a hold cell on most links (run 11). Each chain keeps
# its flops, its first and its last flop; the flops between are ordered
# by leaf net, and the leaf groups along the chain.

source flow/settings/scan.tcl

proc restitch_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# The next flops or scan output reached from a net, across buffers and
# the inverter pairs that placement repair put on some links
proc restitch_stops {net} {
  set stops {}
  set pending [list $net]
  set seen {}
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
      } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
        dict set ::restitch_buffers [$inst getName] 1
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $stops
}

proc restitch_leaf {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  $net getName
}

# ======================================================================
# Chains as stitched
# ======================================================================

set restitch_chains {}
set restitch_buffers {}
set chain_index 0
foreach {clock chain_count} $SCAN_CHAINS {
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "$SCAN_IN\[$chain_index\]"]
    set members {}
    set stops [restitch_stops [$bterm getNet]]
    while {1} {
      if {[llength $stops] != 1} {
        error "Scan: chain $chain_index branches or breaks after [llength $members] flops"
      }
      lassign [lindex $stops 0] kind stop
      if {$kind eq "port"} break
      lappend members $stop
      set stops [restitch_stops [[$stop findITerm QN] getNet]]
    }
    lappend restitch_chains [list $chain_index $members]
    incr chain_index
  }
}

# ======================================================================
# Order by leaf net
# ======================================================================

set links_before 0
set links_after 0
foreach chain $restitch_chains {
  lassign $chain index members
  set first [lindex $members 0]
  set last  [lindex $members end]
  lassign [restitch_center $first] x0 y0
  lassign [restitch_center $last] x1 y1
  set dx [expr {$x1 - $x0}]
  set dy [expr {$y1 - $y0}]

  # Position along the chain's direction, first flop to last
  set groups {}
  foreach inst [lrange $members 1 end-1] {
    lassign [restitch_center $inst] x y
    dict lappend groups [restitch_leaf $inst] [list [expr {($x - $x0) * $dx + ($y - $y0) * $dy}] $inst]
  }
  set keyed {}
  dict for {leaf items} $groups {
    set sum 0.0
    foreach item $items {
      set sum [expr {$sum + [lindex $item 0]}]
    }
    lappend keyed [list [expr {$sum / [llength $items]}] [lmap item [lsort -real -index 0 $items] { lindex $item 1 }]]
  }
  set order [list $first]
  foreach group [lsort -real -index 0 $keyed] {
    lappend order {*}[lindex $group 1]
  }
  lappend order $last

  # Links whose two flops hang on different leaf nets
  for {set position 1} {$position < [llength $members]} {incr position} {
    if {[restitch_leaf [lindex $members $position]] ne [restitch_leaf [lindex $members [expr {$position - 1}]]]} {
      incr links_before
    }
    if {[restitch_leaf [lindex $order $position]] ne [restitch_leaf [lindex $order [expr {$position - 1}]]]} {
      incr links_after
    }
  }

  # Each SI pin is joined straight to the QN net of the flop before it
  for {set position 1} {$position < [llength $order]} {incr position} {
    set previous [lindex $order [expr {$position - 1}]]
    set si [[lindex $order $position] findITerm SI]
    set net [[$previous findITerm QN] getNet]
    if {[$si getNet] ne $net} {
      $si disconnect
      $si connect $net
    }
  }
}

# Buffers and inverters of the old links left with no load
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach name [dict keys $restitch_buffers] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set swept 1
  }
}

puts "Scan: chains reordered by leaf clock net, $links_before links across leaf nets before, $links_after after, $removed idle buffers removed"
