# ----------------------------------------------------------------------
# report_integration.tcl
# As-built figures of the final layout for integration
# ----------------------------------------------------------------------

set corner $::env(REPORT_CORNER)
if {$corner ni {SS TT FF}} {
  error "Integration report: REPORT_CORNER must be SS, TT or FF, not $corner"
}

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
source flow/settings/spares.tcl
source flow/clock_sinks.tcl

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
set report_dir  [expr {[info exists ::env(REPORT_DIR)] ? $::env(REPORT_DIR) : $results_dir}]
file mkdir $report_dir
set_thread_count $::env(NUM_THREADS)

set lines {}
proc line {text} {
  lappend ::lines $text
  puts $text
}

# ======================================================================
# One corner, both modes
# ======================================================================

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
set libs [concat [corner_libs $corner] $MACRO_LIBS]
foreach lib $libs {
  read_liberty $lib
}
read_db $results_dir/6_final.odb

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set_mode func
define_scene func -mode func -liberty $libs
set_mode shift
define_scene shift -mode shift -liberty $libs

# The wires are extracted before the constraints are read, so that the
# port budgets take their mean arrival from extracted clock wires, as at
# sign-off.
extract_parasitics -for_timing -ext_model_file $RCX_RULES

set ::clock_tree_built 1
set_mode func
read_sdc $::env(SDC_FILE)
set_mode shift
read_sdc $::env(SHIFT_SDC_FILE)
set_mode func

line "Integration report of $results_dir/6_final.odb at $corner (extracted wires)"

# ======================================================================
# Interfaces
# ======================================================================

# Budgets at the pins, in ps. The scan ports are timed in shift, where
# they carry the test data.
#                  interface            mode   clock     budget  ports
set interfaces {
                   {hop engine}         func   core_clk  515     {hop_*}
                   {network interface}  func   core_clk  625     {ni_*}
                   {DMA}                func   core_clk  460     {dma_*}
                   {AHB-Lite}           func   hclk      2500    {ahb_*}
                   {scan}               shift  scan_clk  2000    {scan_in[*] scan_out[*]}
}

proc ports_of {patterns direction} {
  set found {}
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] eq $direction} {
      lappend found $port
    }
  }
  return $found
}

# Register clock pins by instance
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} continue
    dict set pins [get_full_name [$pin instance]] $pin
  }
  return $pins
}

# First and last registers of the ports
proc port_registers {clock inputs outputs} {
  set registers [register_clock_pins $clock]
  set first {}
  if {[llength $inputs]} {
    foreach pin [get_fanout -from $inputs -endpoints_only -trace_arcs enabled] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} {
        dict set first $name [dict get $registers $name]
      }
    }
  }
  set last {}
  if {[llength $outputs]} {
    foreach pin [get_fanin -to $outputs -startpoints_only -trace_arcs enabled] {
      set name [get_full_name [$pin instance]]
      if {[dict exists $registers $name]} {
        dict set last $name [dict get $registers $name]
      }
    }
  }
  list [dict values $first] [dict values $last]
}

# Port registers by interface
foreach {interface mode clock budget patterns} $interfaces {
  set_mode $mode
  set inputs($interface)  [ports_of $patterns input]
  set outputs($interface) [ports_of $patterns output]
  lassign [port_registers $clock $inputs($interface) $outputs($interface)] \
    first($interface) last($interface)
}
set_mode func

# ======================================================================
# Clock insertion at the pins
# ======================================================================

set scheduled {}
foreach {group offset patterns} $CLOCK_SCHEDULE {
  foreach pin [get_pins $patterns] {
    dict set scheduled [get_full_name $pin] $group
  }
}

set core_flops [unscheduled_register_pins core_clk]
set hclk_flops [unscheduled_register_pins hclk]

line ""
line "Clock insertion from the clock port to the register clock pins, in ps"
line [format "  %-8s %-5s %-40s %6s %8s %8s %8s" clock mode sinks count min mean max]
proc insertion_row {clock mode sinks pins} {
  lassign [arrival_spread $pins $mode $clock] count mean earliest latest
  if {$count == 0} {
    error "Integration report: no $clock arrival at the $sinks"
  }
  line [format "  %-8s %-5s %-40s %6d %8.1f %8.1f %8.1f" $clock $mode $sinks $count $earliest $mean $latest]
}
insertion_row core_clk func "unscheduled flops" $core_flops
foreach {interface mode clock budget patterns} $interfaces {
  if {$clock ne "core_clk"} continue
  insertion_row core_clk func "$interface, first registers" $first($interface)
  insertion_row core_clk func "$interface, last registers" $last($interface)
}
insertion_row hclk func "flops" $hclk_flops
insertion_row hclk func "AHB-Lite, first registers" $first(AHB-Lite)
insertion_row hclk func "AHB-Lite, last registers" $last(AHB-Lite)
insertion_row scan_clk shift "flops of the core_clk tree" $core_flops
insertion_row scan_clk shift "flops of the hclk tree" $hclk_flops
insertion_row scan_clk shift "first flops of the chains" $first(scan)
insertion_row scan_clk shift "last flops of the chains" $last(scan)

set offset_ports {}
foreach {interface mode clock budget patterns} $interfaces {
  foreach pin [concat $first($interface) $last($interface)] {
    if {[dict exists $scheduled [get_full_name $pin]]} {
      lappend offset_ports [get_full_name $pin]
    }
  }
}
line "  port registers in a schedule group: [llength $offset_ports] [lrange $offset_ports 0 4]"

# ======================================================================
# Port timing
# ======================================================================

proc port_slack {mode delay args} {
  set worst ""
  foreach path [find_timing_paths -scene $mode -path_delay $delay -group_path_count 1 -sort_by_slack {*}$args] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return [format "%8s" none]
  }
  format "%+8.1f" $worst
}

line ""
line "Worst slack of the port paths against the budget at the pins, in ps"
line [format "  %-18s %-5s %-8s %7s %8s %8s %8s %8s" interface mode clock budget \
  "setup in" "out" "hold in" "out"]
foreach {interface mode clock budget patterns} $interfaces {
  set_mode $mode
  line [format "  %-18s %-5s %-8s %7d %s %s %s %s" $interface $mode $clock $budget \
    [port_slack $mode max -from $inputs($interface)] [port_slack $mode max -to $outputs($interface)] \
    [port_slack $mode min -from $inputs($interface)] [port_slack $mode min -to $outputs($interface)]]
}
set_mode func

# ======================================================================
# Power of the workload
# ======================================================================

# The activity is the one that the sign-off command took from the
# testbench's workload on the final netlist. Each pin has a toggle rate per
# second and a duty, under its name with dots for slashes.
if {[info exists ::env(POWER_ACTIVITY)]} {
  set activity_file $::env(POWER_ACTIVITY)
} else {
  set activity_file build/signoff/$design/activity/activity.tcl
}
if {![file exists $activity_file]} {
  error "Integration report: no activity file $activity_file (a whole sign-off run writes it)"
}
set file [open $activity_file]
set activities {}
while {[gets $file text] >= 0} {
  if {[regexp {^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$} $text -> name rate duty]} {
    dict set activities [subst -nocommands -novariables $name] [list $rate $duty]
  }
}
close $file

# Pins that share a value are set together
set groups {}
set pins 0
set annotated 0
foreach pin [get_pins -hierarchical *] {
  incr pins
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activities $name]} {
    dict lappend groups [dict get $activities $name] $pin
    incr annotated
  }
}

# The activity of an earlier layout misses the pins of the cells that
# the later one added, so every pin must be named.
if {$annotated != $pins} {
  error "Integration report: $activity_file names $annotated of the $pins pins of this layout,\
    so it was made on another netlist (a whole sign-off run on this layout writes it)"
}

foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activities $name] && [get_property $port direction] eq "input"} {
    lassign [dict get $activities $name] rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-12}] -duty $duty
  }
}
dict for {value members} $groups {
  lassign $value rate duty
  set_power_activity -pins $members -density [expr {$rate * 1e-12}] -duty $duty
}

# Supply of the corner
set file [open [lindex $libs 0] rb]
if {[file extension [lindex $libs 0]] eq ".gz"} {
  zlib push gunzip $file
}
set head [read $file 20000]
close $file
if {![regexp {voltage_map\s*\(\s*VDD\s*,\s*([0-9.]+)\s*\)} $head -> volts]} {
  error "Integration report: no VDD voltage in [lindex $libs 0]"
}

# Stated macro power from the limits, added to Liberty's as at sign-off
set limits_file [expr {[info exists ::env(LIMITS_FILE)] ? $::env(LIMITS_FILE) : "signoff/$design.limits.toml"}]
set file [open $limits_file]
set limits [read $file]
close $file
set allowance 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp -line "^macro_mw\\.$master\\s*=\\s*(\[0-9.\]+)" $limits -> power]} {
    set allowance [expr {$allowance + $power}]
  }
}

# Internal, switching, leakage and total power in W, for the whole
# design and then the sequential, combinational, clock, macro and pad
# groups
foreach scene [sta::scenes] {
  if {[$scene name] eq "func"} {
    set power [sta::design_power $scene]
  }
}
lassign [lrange $power 0 3] internal switching leakage total
lassign [lrange $power 4 7]   - - - sequential
lassign [lrange $power 8 11]  - - - combinational
lassign [lrange $power 12 15] - - - clock_tree
lassign [lrange $power 16 19] - - - macros
set workload [expr {1e3 * $total + $allowance}]

line ""
line "Power of the workload at $corner, in mW (activity of all $pins pins from $activity_file)"
line [format "  %-30s %10.2f" "sequential" [expr {1e3 * $sequential}]]
line [format "  %-30s %10.2f" "combinational" [expr {1e3 * $combinational}]]
line [format "  %-30s %10.2f" "clock tree" [expr {1e3 * $clock_tree}]]
line [format "  %-30s %10.2f" "macros, Liberty" [expr {1e3 * $macros}]]
line [format "  %-30s %10.2f" "macros, stated power" $allowance]
line [format "  %-30s %10.2f" "total" $workload]
line [format "  %-30s %10.2f %10.2f %10.2f" "internal, switching, leakage" \
  [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}]]
line ""
line "Supply current by rail at $corner"
line [format "  %-6s %8s %10s %10s" rail volts "power mW" "current mA"]
foreach rail {VDD VSS} {
  line [format "  %-6s %8.2f %10.2f %10.2f" $rail $volts $workload [expr {$workload / $volts}]]
}

# ======================================================================
# Band, pins and scan chains
# ======================================================================

# The layout does not change with the corner, so only the SS report
# carries these tables.
if {$corner eq "SS"} {
  set die_box  [$block getDieArea]
  set core_box [$block getCoreArea]
  proc microns {value} {
    format %.3f [expr {$value / double($::dbu)}]
  }
  line ""
  line "Outline in die coordinates, in um"
  line [format "  %-6s %10s %10s %10s %10s" area "x low" "y low" "x high" "y high"]
  foreach {area box} [list die $die_box core $core_box] {
    line [format "  %-6s %10s %10s %10s %10s" $area [microns [$box xMin]] [microns [$box yMin]] \
      [microns [$box xMax]] [microns [$box yMax]]]
  }

  # Band
  set band_layer [$tech findLayer $BAND_LAYER]
  set band ""
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $band_layer} {
      set band $box
    }
  }
  if {$band eq ""} {
    error "Integration report: no $BAND_LAYER obstruction for the band"
  }
  set tracks 0
  set band_tracks 0
  foreach x [[$block findTrackGrid $band_layer] getGridX] {
    incr tracks
    if {$x >= [$band xMin] && $x <= [$band xMax]} {
      incr band_tracks
    }
  }
  line ""
  line "Band kept free of $BAND_LAYER for the level above"
  line [format "  x %s to %s um, y %s to %s um, %s um wide, %.1f%% of the core width" \
    [microns [$band xMin]] [microns [$band xMax]] [microns [$band yMin]] [microns [$band yMax]] \
    [microns [$band dx]] [expr {100.0 * [$band dx] / [$core_box dx]}]]
  line [format "  %d of %d %s tracks (%.1f%%) at a pitch of %s um" $band_tracks $tracks $BAND_LAYER \
    [expr {100.0 * $band_tracks / $tracks}] [microns [$band_layer getPitch]]]

  # Supply straps on the band layer nearest to the band
  set west_strap ""
  set east_strap ""
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [$shape getTechLayer] ne $band_layer} continue
        set centre [expr {([$shape xMin] + [$shape xMax]) / 2}]
        if {[$shape xMax] <= [$band xMin] && ($west_strap eq "" || $centre > $west_strap)} {
          set west_strap $centre
        }
        if {[$shape xMin] >= [$band xMax] && ($east_strap eq "" || $centre < $east_strap)} {
          set east_strap $centre
        }
      }
    }
  }
  if {$west_strap eq "" || $east_strap eq ""} {
    error "Integration report: no supply strap on $BAND_LAYER beside the band"
  }
  line [format "  nearest supply straps on %s at x = %s and %s um, %s um apart" $BAND_LAYER \
    [microns $west_strap] [microns $east_strap] [microns [expr {$east_strap - $west_strap}]]]

  # Pins by group and edge
  set pin_groups {
    {hop engine}                    {hop_*}
    {network interface, ingress}    {ni_rx_* ni_halo_credit}
    {network interface, egress}     {ni_tx_* ni_send_* ni_core_reset}
    {DMA, clock, reset and scan}    {dma_* core_clk core_rst_n scan_*}
    {AHB-Lite}                      {ahb_* hclk}
  }
  line ""
  line "Pins by group, with their extent along the edge and closest centres, in um"
  line [format "  %-30s %-6s %-6s %6s %10s %10s %8s" group edge layer pins from to closest]
  set grouped 0
  foreach {group patterns} $pin_groups {
    set edges {}
    set layers {}
    set places {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      set member 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set member 1
        }
      }
      if {!$member} continue
      incr grouped
      set box [$bterm getBBox]
      if {[$box xMin] <= [$die_box xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die_box xMax]} {
        set edge east
      } elseif {[$box yMin] <= [$die_box yMin]} {
        set edge south
      } else {
        set edge north
      }
      dict set edges $edge 1
      foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
          dict set layers [[$shape getTechLayer] getName] 1
        }
      }
      if {$edge in {west east}} {
        lappend places [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        lappend places [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
    set places [lsort -integer $places]
    set closest ""
    for {set index 1} {$index < [llength $places]} {incr index} {
      set gap [expr {[lindex $places $index] - [lindex $places $index-1]}]
      if {$closest eq "" || $gap < $closest} {
        set closest $gap
      }
    }
    line [format "  %-30s %-6s %-6s %6d %10s %10s %8s" $group [join [dict keys $edges] ,] \
      [join [dict keys $layers] ,] [llength $places] [microns [lindex $places 0]] \
      [microns [lindex $places end]] [microns $closest]]
  }
  set signal_pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$grouped != $signal_pins} {
    error "Integration report: $grouped of $signal_pins signal pins fall in a group"
  }
  foreach layer_name [list $IO_PLACER_H $IO_PLACER_V] {
    line [format "  %s track pitch %s um" $layer_name [microns [[$tech findLayer $layer_name] getPitch]]]
  }

  # Scan chains from the flow's list, held against the layout's flop
  # count and the ends that the scan ports reach in shift
  if {[info exists ::env(SCAN_CHAIN_LIST)]} {
    set chain_list $::env(SCAN_CHAIN_LIST)
  } else {
    set chain_list $results_dir/3_scan_chains.txt
  }
  set file [open $chain_list]
  set chains {}
  foreach text [split [read $file] \n] {
    if {[regexp {^(\d+)\s+(\S+)\s+(\d+)\s+(\S+)\s+(\S+)$} $text -> index clock length head tail]} {
      lappend chains [list $index $clock $length $head $tail]
    }
  }
  close $file

  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      incr scan_flops
    }
  }
  set_mode shift
  set listed 0
  set mismatches {}
  line ""
  line "Scan chains from $chain_list"
  line [format "  %-6s %-9s %-13s %-13s %7s" chain clock input output flops]
  foreach chain $chains {
    lassign $chain index clock length head tail
    incr listed $length
    set heads [lmap pin [get_fanout -from [get_ports "$SCAN_IN\[$index\]"] -endpoints_only -trace_arcs enabled] {
      string map {\\ {}} [get_full_name [$pin instance]]
    }]
    set tails [lmap pin [get_fanin -to [get_ports "$SCAN_OUT\[$index\]"] -startpoints_only -trace_arcs enabled] {
      string map {\\ {}} [get_full_name [$pin instance]]
    }]
    if {$head ni $heads || $tail ni $tails} {
      lappend mismatches $index
    }
    line [format "  %-6d %-9s %-13s %-13s %7d" $index $clock "$SCAN_IN\[$index\]" "$SCAN_OUT\[$index\]" $length]
  }
  if {$listed != $scan_flops} {
    error "Integration report: $chain_list lists $listed flops, the layout has $scan_flops"
  }
  if {[llength $mismatches]} {
    error "Integration report: in $chain_list the ends of chains [join $mismatches {, }] are not at their scan ports"
  }
  line "  $listed flops on [llength $chains] chains, every chain's ends at its scan ports"

  # Spare cells by kind, with each group's place in a file of its own
  set spare_kinds {}
  set spare_groups {}
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_} [$inst getName] -> column row]} continue
    set master [$inst getMaster]
    dict incr spare_kinds [$master getName]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    set box [$inst getBBox]
    dict lappend spare_groups [format "%2d %2d" $column $row] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  line ""
  if {![dict size $spare_kinds]} {
    line "Spare cells: none"
  } else {
    set places_file $report_dir/integration_spares.txt
    set file [open $places_file w]
    puts $file "# column row x_low y_low x_high y_high of each spare group, in um"
    foreach group [lsort -dictionary [dict keys $spare_groups]] {
      set boxes [dict get $spare_groups $group]
      puts $file [format "%s %10s %10s %10s %10s" $group \
        [microns [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 0 }]]] \
        [microns [tcl::mathfunc::min {*}[lmap box $boxes { lindex $box 1 }]]] \
        [microns [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 2 }]]] \
        [microns [tcl::mathfunc::max {*}[lmap box $boxes { lindex $box 3 }]]]]
    }
    close $file
    set spare_count [tcl::mathop::+ {*}[dict values $spare_kinds]]
    line [format "Spare cells: %d groups on a %.2f um grid, inputs tied low, outputs open (places in %s)" \
      [dict size $spare_groups] $SPARE_PITCH $places_file]
    line [format "  %-24s %6s" kind cells]
    foreach kind [lsort [dict keys $spare_kinds]] {
      line [format "  %-24s %6d" $kind [dict get $spare_kinds $kind]]
    }
    line [format "  %-24s %6d   %.1f um2" total $spare_count $spare_area]
  }
}

set report [open $report_dir/integration_$corner.rpt w]
puts $report [join $lines \n]
close $report
