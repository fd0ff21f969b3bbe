# ----------------------------------------------------------------------
# 4_cts.tcl
# Clock trees, skew schedule and timing repair
# ----------------------------------------------------------------------

set ::clock_tree_built 0
set stage_input $::env(RESULTS_DIR)/3_place.odb
source flow/load_corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/clock_sinks.tcl
source flow/hold_aim.tcl

set_routing_layers -signal $SIGNAL_WIRE_LAYERS -clock $CLOCK_ROUTE_LAYERS
lassign $CLOCK_WIRE_RC clock_layer clock_resistance clock_capacitance
set_wire_rc -clock -resistance $clock_resistance -capacitance $clock_capacitance

# ======================================================================
# Scheduled sinks off the tree
# ======================================================================

# The tree builder ignores latencies on pins, so every scheduled sink
# and every SRAM clock pin is taken off the clock net here and joined
# after the tree at an arrival that matches its plan.
set held {}
foreach {group offset patterns} $CLOCK_SCHEDULE {
  set pins [get_pins $patterns]
  if {![llength $pins]} {
    error "CTS: schedule group $group matches no pin"
  }
  unset_clock_latency $pins
  foreach pin $pins {
    set iterm [sta::sta_to_db_pin $pin]
    dict lappend held $group $iterm
    $iterm disconnect
  }
}

# ======================================================================
# Clock trees
# ======================================================================

# Each port net reaches only its clock mux beside the pin. The trees
# start behind the muxes, since buffers on the port nets add two levels.
set_cts_config -skip_nets {core_clk hclk}

# The muxes stay as placed. The tree builder would otherwise copy the
# hclk mux for each cluster of flops and build no hclk tree at all.
foreach {mux port} $CLOCK_MUXES {
  set_dont_touch [get_cells $mux]
}
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_slew $CTS_MAX_SLEW -max_skew $CTS_MAX_SKEW \
  -no_timing -apply_ndr none
estimate_parasitics -placement

set flop_pins [unscheduled_register_pins core_clk]
lassign [arrival_spread $flop_pins slow core_clk] flops mean earliest latest
puts [format "CTS: tree built, %d unscheduled core_clk flops, mean %.1f ps, %.1f to %.1f ps at SS" \
  $flops $mean $earliest $latest]

# ======================================================================
# Join of the scheduled sinks
# ======================================================================

# Each SRAM clock pin (25 fF) is joined on its own, through a driver at
# the pin; the flops of a group share one driver at their centre.
set units {}
dict for {group iterms} $held {
  if {[[[[lindex $iterms 0] getInst] getMaster] isBlock]} {
    set index 0
    foreach iterm $iterms {
      dict set units ${group}_$index [list $group [list $iterm]]
      incr index
    }
  } else {
    dict set units $group [list $group $iterms]
  }
}

proc iterm_pins {iterms} {
  lmap iterm $iterms { get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
}

proc unit_arrival {unit} {
  lindex [arrival_spread [iterm_pins [lindex [dict get $::units $unit] 1]] slow core_clk] 1
}

proc iterms_center {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $::dbu / [llength $iterms]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $::dbu / [llength $iterms]}]
  }
  list $x $y
}

# True for a clock net whose path back to the core_clk mux passes no
# clock gate: a sink joined behind a gate would be clocked only when the
# gate's enable is high.
proc ungated_net {net} {
  for {set step 0} {$step < 64} {incr step} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
    if {[string match *u_core_clock_mux.u_select [$inst getName]]} {
      return 1
    }
    set net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "" || $net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Nets of the ungated core_clk tree that reach no register or macro
# directly, with the arrival at their driver and its place
set taps {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set output ""
  set inner 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    } elseif {[[[$iterm getInst] getMaster] isBlock]
              || [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
      set inner 0
      break
    }
  }
  # The clock muxes are weak gates: a tap on their output would slow the
  # whole tree, so only the tree's own buffers drive taps
  if {!$inner || $output eq "" || ![string match clkbuf_* [[$output getInst] getName]]} continue
  if {![ungated_net $net]} continue
  set pin [get_pins [[$output getInst] getName]/[[$output getMTerm] getName]]
  set arrival [clock_arrival_at $pin slow core_clk]
  if {$arrival eq ""} continue
  lappend taps [list [$net getName] $arrival {*}[iterms_center [list $output]]]
}
puts "CTS: [llength $taps] inner nets of the core_clk tree to join at"

# Connects a unit's sinks to a tap net behind one driver at their centre,
# with repeaters along the way from a far tap
proc join_at {unit net_name} {
  set iterms [lindex [dict get $::units $unit] 1]
  set net [$::block findNet $net_name]
  foreach iterm $iterms {
    $iterm connect $net
  }
  lassign [iterms_center $iterms] x y
  set driver [insert_buffer -buffer_cell $::JOIN_DRIVER -load_pins [iterm_pins $iterms] \
    -location [list $x $y] -buffer_name join_$unit -net_name join_$unit]
  set tap_x $x
  set tap_y $y
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [iterms_center [list $iterm]] tap_x tap_y
    }
  }
  set reach [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
  set repeaters [expr {int($reach / $::JOIN_REACH)}]
  set load [get_full_name $driver]
  for {set step 1} {$step <= $repeaters} {incr step} {
    set share [expr {double($step) / ($repeaters + 1)}]
    set repeater [insert_buffer -buffer_cell $::JOIN_DRIVER -load_pins [get_pins $load/A] \
      -location [list [expr {$x + $share * ($tap_x - $x)}] [expr {$y + $share * ($tap_y - $y)}]] \
      -buffer_name join_$unit -net_name join_$unit]
    set load [get_full_name $repeater]
  }
}

dict for {unit content} $units {
  lassign $content group iterms
  set aim [expr {$mean + [schedule_group_offset $group]}]

  # Taps ranked by the arrival that a driver and its wire would give
  lassign [iterms_center $iterms] unit_x unit_y
  set ranked {}
  foreach tap $taps {
    lassign $tap net arrival x y
    set reach [expr {abs($x - $unit_x) + abs($y - $unit_y)}]
    set guess [expr {$arrival + 30.0 + 0.5 * $reach}]
    lappend ranked [list [expr {$guess <= $aim ? $aim - $guess : 3 * ($guess - $aim)}] $net]
  }
  set ranked [lsort -real -index 0 $ranked]

  # The earliest tap is always among the first batch, so that every unit
  # finds a tap there and the trims make up the rest
  set earliest [lindex [lsort -real -index 1 $taps] 0 0]
  set ranked [linsert $ranked 0 [list 0 $earliest]]

  # Candidates are joined on trial and measured, a batch at a time, until
  # one of a batch lands at or before the aim
  set best ""
  set best_arrival -1e9
  set earliest_net ""
  set earliest_arrival 1e9
  set tried 0
  foreach candidate $ranked {
    if {$best ne "" && $tried % $JOIN_TRIALS == 0} break
    if {$tried >= 4 * $JOIN_TRIALS} break
    set net [lindex $candidate 1]
    trial_begin
    join_at $unit $net
    estimate_parasitics -placement
    set arrival [unit_arrival $unit]
    trial_undo
    incr tried
    if {$arrival <= $aim + $JOIN_TOLERANCE && $arrival > $best_arrival} {
      set best $net
      set best_arrival $arrival
    }
    if {$arrival < $earliest_arrival} {
      set earliest_net $net
      set earliest_arrival $arrival
    }
  }

  # A unit that no tap reaches in time joins where it comes earliest, and
  # the clock report judges the miss
  if {$best eq ""} {
    puts [format "CTS: %-14s reached no earlier than %.1f ps, against an aim of %.1f ps" \
      $unit $earliest_arrival $aim]
    set best $earliest_net
    set best_arrival $earliest_arrival
  }
  join_at $unit $best
  set_dont_touch [get_cells join_$unit*]
  puts [format "CTS: %-14s joined at %s, %.1f ps against an aim of %.1f ps" $unit $best $best_arrival $aim]
}

# Trims every unit to its aim against the mean of the moment: delay
# cells go in front of the unit's driver while it is early, and come out
# while it is late. The cells are kept from the repairs by dont_touch.
proc trim_units {} {
  estimate_parasitics -placement
  set mean [lindex [arrival_spread $::flop_pins slow core_clk] 1]
  dict for {unit content} $::units {
    set aim [expr {$mean + [schedule_group_offset [lindex $content 0]]}]
    set arrival [unit_arrival $unit]
    unset_dont_touch [get_cells "join_$unit* trim_$unit*"]
    while {$arrival > $aim + $::JOIN_TOLERANCE} {
      set trims [get_cells -quiet trim_${unit}*]
      if {![llength $trims]} break
      set last [lindex $trims end]
      remove_buffers [list [get_full_name $last]]
      estimate_parasitics -placement
      set arrival [unit_arrival $unit]
    }
    while {$arrival < $aim - $::JOIN_TOLERANCE} {
      set driver [get_full_name [lindex [get_cells join_$unit*] 0]]
      trial_begin
      set trim [insert_buffer -buffer_cell $::JOIN_TRIM -load_pins [get_pins $driver/A] \
        -buffer_name trim_$unit -net_name trim_$unit]
      estimate_parasitics -placement
      set trimmed [unit_arrival $unit]
      if {$trimmed > $aim + $::JOIN_TOLERANCE
          && abs($trimmed - $aim) > abs($arrival - $aim)} {
        trial_undo
        break
      }
      trial_keep
      set arrival $trimmed
    }
    set_dont_touch [get_cells "join_$unit* trim_$unit*"]
    puts [format "CTS: %-14s %2d trim cells, %.1f ps against an aim of %.1f ps" \
      $unit [llength [get_cells -quiet trim_${unit}*]] $arrival $aim]
  }
}

# ======================================================================
# hclk tree against the core_clk tree
# ======================================================================

# In shift both trees run on scan_clk, and the hclk tree (153 flops) is
# about 110 ps shorter than the core_clk tree. The scan_clk tree in
# front of the muxes makes up most of it; delay cells in front of the
# hclk root bring its mean scan_clk arrival within a few ps of that of
# the core_clk flops, so that crossings and the AHB port budgets see one
# insertion.
set hclk_pins [all_registers -clock [get_clocks hclk] -edge_triggered -clock_pins]
set hclk_mux [$block findInst [lindex $CLOCK_MUXES [expr {[lsearch -exact $CLOCK_MUXES hclk] - 1}]]]

proc hclk_mux_net {} {
  foreach iterm [$::hclk_mux getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

# The mux itself stays untouched, so cells go in front of its loads
proc hclk_mux_loads {} {
  set loads {}
  foreach iterm [[hclk_mux_net] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $loads
}

proc balance_hclk {} {
  estimate_parasitics -placement
  set aim [lindex [arrival_spread $::flop_pins shift_slow scan_clk] 1]
  set arrival [lindex [arrival_spread $::hclk_pins shift_slow scan_clk] 1]
  unset_dont_touch [get_cells -quiet hclk_trim*]
  while {$arrival > $aim + $::HCLK_TOLERANCE} {
    set trims [get_cells -quiet hclk_trim*]
    if {![llength $trims]} break
    remove_buffers [list [get_full_name [lindex $trims end]]]
    estimate_parasitics -placement
    set arrival [lindex [arrival_spread $::hclk_pins shift_slow scan_clk] 1]
  }
  while {$arrival < $aim - $::HCLK_TOLERANCE} {
    trial_begin
    insert_buffer -buffer_cell $::HCLK_TRIM -load_pins [hclk_mux_loads] \
      -buffer_name hclk_trim -net_name hclk_trim
    estimate_parasitics -placement
    set trimmed [lindex [arrival_spread $::hclk_pins shift_slow scan_clk] 1]
    if {$trimmed > $aim + $::HCLK_TOLERANCE && abs($trimmed - $aim) > abs($arrival - $aim)} {
      trial_undo
      break
    }
    trial_keep
    set arrival $trimmed
  }
  set_dont_touch [get_cells -quiet hclk_trim*]
  puts [format "CTS: hclk in shift %2d delay cells, mean %.1f ps against core_clk's %.1f ps at SS" \
    [llength [get_cells -quiet hclk_trim*]] $arrival $aim]
}

detailed_placement
trim_units
balance_hclk

# ======================================================================
# Scan chains by leaf net
# ======================================================================

source flow/4_scan_restitch.tcl

# ======================================================================
# Clock routing rule
# ======================================================================

# The trunk nets, which reach no register, take double width and spacing
create_ndr -name $CLOCK_NDR_NAME \
  -width   [list [join $CLOCK_NDR_LAYERS :] *2] \
  -spacing [list [join $CLOCK_NDR_LAYERS :] *2]
set trunks 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match clkbuf_* [[$iterm getInst] getName]]
        && ![string match join_* [[$iterm getInst] getName]]
        && ![string match trim_* [[$iterm getInst] getName]]} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr $CLOCK_NDR_NAME -net [$net getName]
    incr trunks
  }
}
puts "CTS: $trunks trunk nets on the $CLOCK_NDR_NAME rule"

# ======================================================================
# Constraints on the built tree
# ======================================================================

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# The shift port budgets count from the mean scan_clk arrival too
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
set_mode func
estimate_parasitics -placement

# ======================================================================
# Timing repair
# ======================================================================

repair_timing -setup -setup_margin $CTS_SETUP_MARGIN -repair_tns $TNS_END_PERCENT

repair_hold

detailed_placement

# Repair and legal placement move the tree a little, so the units are
# trimmed again and the hold misses that this opens are repaired.
trim_units
balance_hclk
detailed_placement
estimate_parasitics -placement
repair_hold
detailed_placement
global_connect
check_placement

# ======================================================================
# Reports
# ======================================================================

estimate_parasitics -placement
lassign [arrival_spread $flop_pins slow core_clk] flops mean earliest latest
puts [format "CTS: core_clk at SS, mean %.1f ps, skew %.1f ps" $mean [expr {$latest - $earliest}]]
foreach {group offset patterns} $CLOCK_SCHEDULE {
  set arrival [lindex [arrival_spread [schedule_group_pins $group] slow core_clk] 1]
  puts [format "CTS: %-12s offset %+.1f ps, plan %+d ps" $group [expr {$arrival - $mean}] $offset]
}

set cells 0
set slvt_cells 0
set cell_area 0.0
set hold_cells 0
set hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL_NAME} continue
  incr cells
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {([string match hold* [$inst getName]] || [string match HB* [$master getName]])
      && ![string match spare_* [$inst getName]]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
}
puts [format "CTS: %d cells (%.1f%% SLVT), %.1f um2 of cells" \
  $cells [expr {100.0 * $slvt_cells / $cells}] $cell_area]
puts [format "CTS: %d hold cells, %.1f um2 (%.1f%% of the cell area)" \
  $hold_cells $hold_area [expr {100.0 * $hold_area / $cell_area}]]
puts [format "CTS: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts [format "CTS: hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
puts [format "CTS: shift, setup WNS %.1f ps at SS, hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::worst_slack -max -scene shift_slow] [sta::worst_slack -min -scene shift_fast] \
  [sta::total_negative_slack -min -scene shift_fast]]
lassign [arrival_spread $hclk_pins slow hclk] count hclk_mean
puts [format "CTS: hclk at SS, mean %.1f ps" $hclk_mean]

write_db $results_dir/4_cts.odb
