# ----------------------------------------------------------------------
# report_clocks.tcl
# Insertion, skew, schedule offsets and hold-buffer area
# ----------------------------------------------------------------------
# Reads the final checkpoint (or CLOCK_REPORT_INPUT), prints the report,
# writes it beside the checkpoint and exits 1 if any target is missed.

if {[info exists ::env(CLOCK_REPORT_INPUT)]} {
  set stage_input $::env(CLOCK_REPORT_INPUT)
} else {
  set stage_input $::env(RESULTS_DIR)/6_final.odb
}
source flow/load_corners.tcl
source flow/settings/cts.tcl
source flow/clock_sinks.tcl

# Routed wires are extracted, placed ones estimated
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $RCX_RULES
} else {
  estimate_parasitics -placement
}

set insertion_limit 350.0
set skew_limit      80.0
set derate          0.05

set lines {}
set failures 0
proc line {text} {
  lappend ::lines $text
  puts $text
}
proc verdict {passed} {
  if {$passed} {
    return pass
  }
  incr ::failures
  return FAIL
}

# ======================================================================
# Insertion and skew at the unscheduled core_clk flops
# ======================================================================

set flop_pins [unscheduled_register_pins core_clk]
line "Clock report of $stage_input ([expr {$routed ? {extracted} : {estimated}}] wires)"
line ""
line "Unscheduled core_clk flops: [llength $flop_pins]"
line [format "  %-6s %10s %10s %10s %10s  %s" corner mean earliest latest skew verdict]
foreach corner {slow fast} {
  lassign [arrival_spread $flop_pins $corner core_clk] count mean($corner) earliest latest
  set skew [expr {$latest - $earliest}]
  if {$count == 0} {
    set result [verdict 0]
  } elseif {$corner eq "slow"} {
    set result [verdict [expr {$latest <= $insertion_limit && $skew <= $skew_limit}]]
  } else {
    set result "-"
  }
  line [format "  %-6s %10.1f %10.1f %10.1f %10.1f  %s" $corner $mean($corner) $earliest $latest $skew $result]
}
line [format "  limits at SS: insertion at most %.0f ps, skew at most %.0f ps" $insertion_limit $skew_limit]

# ======================================================================
# Offsets of the schedule
# ======================================================================

# The clock pins that lead from a sink back to the clock port
proc clock_path {pin} {
  set path {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    lappend path [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set next ""
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] getSigType] eq "CLOCK" || [string match clk* [[$input getNet] getName]]} {
        set next $input
        break
      }
    }
    if {$next eq ""} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set next $input
          break
        }
      }
    }
    if {$next eq ""} break
    set iterm $next
  }
  return $path
}

# The unscheduled flop nearest the mean at SS stands for the rest
set reference ""
set reference_gap 1e9
foreach pin $flop_pins {
  set arrival [clock_arrival_at $pin slow core_clk]
  if {$arrival ne "" && abs($arrival - $mean(slow)) < $reference_gap} {
    set reference $pin
    set reference_gap [expr {abs($arrival - $mean(slow))}]
  }
}
set reference_path [clock_path $reference]

line ""
line "Offsets against the mean at the unscheduled flops, and the credit after"
line "CRPR with the [expr {round($derate * 100)}]% derate on both divergent branches (reference"
line "[get_full_name $reference])"
line [format "  %-12s %6s %8s %8s %8s %8s %8s %8s  %s" \
  group plan "SS" "SS worst" "FF" "branches" "credit" "FF credit" verdict]
foreach {group offset patterns} $CLOCK_SCHEDULE {
  set pins [schedule_group_pins $group]
  set achieved {}
  set worst 0.0
  foreach corner {slow fast} {
    lassign [arrival_spread $pins $corner core_clk] count group_mean
    dict set achieved $corner [expr {$group_mean - $mean($corner)}]
  }
  foreach pin $pins {
    set miss [expr {[clock_arrival_at $pin slow core_clk] - $mean(slow) - $offset}]
    if {abs($miss) > abs($worst)} {
      set worst $miss
    }
  }

  # Divergent branches from the last clock pin that the first sink's path
  # shares with the reference
  set sink_path [clock_path [lindex $pins 0]]
  set common ""
  foreach pin $sink_path {
    if {[get_full_name $pin] in [lmap other $reference_path { get_full_name $other }]} {
      set common $pin
      break
    }
  }
  foreach corner {slow fast} {
    set sink_arrival [clock_arrival_at [lindex $pins 0] $corner core_clk]
    set reference_arrival [clock_arrival_at $reference $corner core_clk]
    set common_arrival [expr {$common eq "" ? 0.0 : [clock_arrival_at $common $corner core_clk]}]
    set branches($corner) [expr {$sink_arrival - $common_arrival + $reference_arrival - $common_arrival}]
    set credit($corner) [expr {abs([dict get $achieved $corner]) - $derate * $branches($corner)}]
  }

  set scheduled [expr {$group in $SCHEDULED_GROUPS}]
  set passed [expr {abs([dict get $achieved slow] - $offset) <= $OFFSET_PLAN_LIMIT
                    && abs($worst + $offset) <= $OFFSET_NOMINAL_LIMIT
                    && abs($worst) <= $OFFSET_PLAN_LIMIT}]
  # Macros at nominal are listed; only the scheduled groups are judged
  set result [expr {$scheduled ? [verdict $passed] : "-"}]
  line [format "  %-12s %+6d %+8.1f %+8.1f %+8.1f %8.1f %8.1f %8.1f  %s" \
    $group $offset [dict get $achieved slow] [expr {$offset + $worst}] [dict get $achieved fast] \
    $branches(slow) $credit(slow) $credit(fast) $result]
}
line [format "  limits at SS: within %d ps of plan (every sink) and %d ps of nominal" \
  $OFFSET_PLAN_LIMIT $OFFSET_NOMINAL_LIMIT]

# ======================================================================
# Hold buffers
# ======================================================================

set cell_area 0.0
set hold_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL_NAME
      || [$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]
      || [string match FILLER* [$master getName]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {([string match hold* [$inst getName]] || [string match HB* [$master getName]])
      && ![string match spare_* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
}
line ""
line "Hold buffers"
line [format "  %d cells, %.1f um2 of %.1f um2 of cells (%.2f%%), limit %.1f um2  %s" \
  $hold_cells $hold_area $cell_area [expr {100.0 * $hold_area / $cell_area}] \
  [expr {$HOLD_AREA_LIMIT * $cell_area}] [verdict [expr {$hold_area < $HOLD_AREA_LIMIT * $cell_area}]]]

line ""
line [expr {$failures ? "Clock report: FAIL ($failures targets missed)" : "Clock report: pass"}]

set report [open [file rootname $stage_input]_clocks.rpt w]
puts $report [join $lines \n]
close $report

if {$failures} {
  exit 1
}
