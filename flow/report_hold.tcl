# ----------------------------------------------------------------------
# report_hold.tcl
# Hold-buffer account of the final layout by cause
# ----------------------------------------------------------------------
# Every hold cell belongs to one chain of hold cells that starts on a net
# and ends at the pins it delays. The chain is charged to the class of
# the pins it ends at, found from the layout's connections and the
# startpoints of their fan-in. The worst pins of each class are then
# timed at FF, with and without their hold cells' delay.

if {[info exists ::env(HOLD_REPORT_INPUT)]} {
  set stage_input $::env(HOLD_REPORT_INPUT)
} else {
  set stage_input $::env(RESULTS_DIR)/6_final.odb
}
source flow/load_corners.tcl
source flow/settings/cts.tcl

set report_file $results_dir/hold_report.txt
set report [open $report_file w]
proc line {text} {
  puts $text
  puts $::report $text
}

# ======================================================================
# Hold chains
# ======================================================================

proc is_hold {inst} {
  expr {([string match hold* [$inst getName]] || [string match HB* [[$inst getMaster] getName]])
        && ![string match spare_* [$inst getName]]}
}

# Terminals are told apart by their handle's type
proc is_iterm {term} {
  string match *dbITerm* $term
}

proc inst_area {inst} {
  set master [$inst getMaster]
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  return ""
}

set cell_area 0.0
set hold_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL_NAME
      || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]]} continue
  set cell_area [expr {$cell_area + [inst_area $inst]}]
  if {[is_hold $inst]} {
    lappend hold_insts $inst
  }
}

# A chain's root is a hold cell whose input is not driven by another
# hold cell. Its cells are those reached through hold cells only, and
# its ends are the other pins on their output nets.
set chains {}
foreach inst $hold_insts {
  set driver [net_driver [input_net $inst]]
  if {$driver ne "" && [is_iterm $driver] && [is_hold [$driver getInst]]} continue
  set cells {}
  set ends {}
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue cell]
    lappend cells $cell
    set net [output_net $cell]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[is_hold [$iterm getInst]]} {
        lappend queue [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  lappend chains [list $driver $cells $ends]
}

# ======================================================================
# Classes
# ======================================================================

proc interface_of {port} {
  switch -glob -- $port {
    hop_*      { return "hop engine" }
    ni_*       { return "network interface" }
    dma_*      { return "DMA" }
    ahb_*      { return "AHB-Lite" }
    scan_*     { return "scan" }
    default    { return "other" }
  }
}

proc bank_of {inst_name} {
  regexp {^u_(even|odd|clover|halo)} $inst_name -> bank
  return $bank
}

proc is_walker {name} {
  string match u_gather.walker_* $name
}

# Startpoints of a pin's fan-in, walked back through the netlist to
# input ports, registers and macros: port names and instance names
proc fanin_starts {iterm} {
  set starts {}
  set seen {}
  set queue [list [$iterm getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    set driver [net_driver $net]
    if {$driver eq ""} continue
    if {![is_iterm $driver]} {
      lappend starts [$driver getName]
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]} {
      lappend starts [$inst getName]/
      continue
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        lappend queue [$input getNet]
      }
    }
  }
  return $starts
}

# The class of one end pin of a chain
proc end_class {end} {
  if {![is_iterm $end]} {
    return [list "output ports" [interface_of [$end getName]]]
  }
  set inst  [$end getInst]
  set name  [$inst getName]
  set mterm [[$end getMTerm] getName]
  if {[[$inst getMaster] isBlock]} {
    set starts [fanin_starts $end]
    if {[llength [lsearch -all -inline $starts u_gather.walker_*]]} {
      return [list "walker" "even SRAM address"]
    }
    return [list "SRAM inputs" [bank_of $name]]
  }
  if {$mterm eq "SI"} {
    return [list "scan links" "shift"]
  }
  set starts [fanin_starts $end]
  if {[is_walker $name]} {
    return [list "walker" "walker inputs"]
  }
  if {[llength [lsearch -all -inline $starts u_gather.walker_*]]} {
    return [list "walker" "walker outputs"]
  }
  set ports [lsearch -all -inline -not -regexp $starts {/}]
  if {[llength $ports]} {
    return [list "input ports" [interface_of [lindex $ports 0]]]
  }
  if {[string match u_clover* $name]} {
    return [list "register to register" "clover engine"]
  }
  return [list "register to register" "func"]
}

# Launch and capture flops of a scan link hang on the same leaf clock
# net, or on different ones
proc clock_net_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK"} {
      return [[$iterm getNet] getName]
    }
  }
  return ""
}

proc launch_flop {driver} {
  while {$driver ne "" && [is_iterm $driver]} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set net [input_net $inst]
    if {$net eq "NULL"} break
    set driver [net_driver $net]
  }
  return ""
}

# ======================================================================
# Account
# ======================================================================

set classes {}
set scan_same 0
set scan_split 0
foreach chain $chains {
  lassign $chain driver cells ends
  set area 0.0
  foreach cell $cells {
    set area [expr {$area + [inst_area $cell]}]
  }
  if {![llength $ends]} {
    set key [list "unconnected" "-"]
  } else {
    set key [end_class [lindex $ends 0]]
  }
  dict update classes $key entry {
    if {![info exists entry]} {
      set entry [dict create cells 0 area 0.0 pins {} worst_pin "" worst_cells 0]
    }
    dict incr entry cells [llength $cells]
    dict set entry area [expr {[dict get $entry area] + $area}]
    foreach end $ends {
      if {![is_iterm $end]} {
        set end_name [$end getName]
      } else {
        set end_name [[$end getInst] getName]/[[$end getMTerm] getName]
      }
      dict lappend entry pins $end_name
    }
    if {[llength $cells] > [dict get $entry worst_cells]} {
      dict set entry worst_cells [llength $cells]
      dict set entry worst_pin [lindex [dict get $entry pins] end]
    }
  }
  if {[lindex $key 0] eq "scan links"} {
    set launch [launch_flop $driver]
    set capture [[lindex $ends 0] getInst]
    if {$launch ne "" && [clock_net_of $launch] eq [clock_net_of $capture]} {
      incr scan_same [llength $cells]
    } else {
      incr scan_split [llength $cells]
    }
  }
}

set hold_area 0.0
foreach inst $hold_insts {
  set hold_area [expr {$hold_area + [inst_area $inst]}]
}

line "Hold-buffer account of $stage_input"
line [format "  %d hold cells in %d chains, %.1f um2, %.2f%% of %.1f um2 of cells" \
  [llength $hold_insts] [llength $chains] $hold_area [expr {100.0 * $hold_area / $cell_area}] $cell_area]
line ""
line [format "  %-22s %-20s %7s %9s %7s %6s  %s" class group cells "area um2" pins "c/pin" "worst pin (cells)"]
set total_cells 0
foreach key [lsort [dict keys $classes]] {
  set entry [dict get $classes $key]
  set pins [llength [lsort -unique [dict get $entry pins]]]
  incr total_cells [dict get $entry cells]
  line [format "  %-22s %-20s %7d %9.1f %7d %6.2f  %s (%d)" [lindex $key 0] [lindex $key 1] \
    [dict get $entry cells] [dict get $entry area] $pins \
    [expr {$pins ? double([dict get $entry cells]) / $pins : 0.0}] \
    [dict get $entry worst_pin] [dict get $entry worst_cells]]
}
line ""
line [format "  scan-link cells where launch and capture share a leaf clock net: %d, on different nets: %d" \
  $scan_same $scan_split]
set masters {}
foreach inst $hold_insts {
  dict incr masters [[$inst getMaster] getName]
}
line "  hold cells by type: [join [lmap {master count} [lsort -stride 2 -index 0 $masters] { format {%s %d} $master $count }] {, }]"
set hold_share [expr {$hold_area / $cell_area}]
set share_met [expr {$hold_share <= $HOLD_AREA_AIM && $hold_share <= $HOLD_AREA_LIMIT}]
line [format "  hold area %.2f%% of the cell area: aim at most %.1f%%, limit %.1f%%  %s" \
  [expr {100.0 * $hold_share}] [expr {100.0 * $HOLD_AREA_AIM}] [expr {100.0 * $HOLD_AREA_LIMIT}] \
  [expr {$share_met ? "pass" : "FAIL"}]]

# ======================================================================
# Worst pin of each class at FF
# ======================================================================

extract_parasitics -for_timing -ext_model_file $RCX_RULES
read_constraints_on_extraction
foreach key [lsort [dict keys $classes]] {
  set pin [dict get $classes $key worst_pin]
  set scene [expr {[lindex $key 0] eq "scan links" ? "shift_fast" : "fast"}]
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  line ""
  line "[lindex $key 0], [lindex $key 1]: $pin at $scene"
  with_output_to_variable text {
    report_checks -path_delay min -scene $scene -to $object -digits 1
  }
  foreach text_line [split $text "\n"] {
    line "    $text_line"
  }
}

if {$total_cells != [llength $hold_insts]} {
  line "Hold account: FAIL, $total_cells cells charged of [llength $hold_insts]"
  close $report
  exit 1
}
if {!$share_met} {
  line "Hold account: FAIL, hold area over its aim or limit"
  close $report
  exit 1
}
close $report
puts "Hold account: written to $report_file"
