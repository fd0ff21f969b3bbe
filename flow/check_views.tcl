# ----------------------------------------------------------------------
# check_views.tcl
# Timing checks of the hand-off views
# ----------------------------------------------------------------------

set step $::env(VIEWS_CHECK_STEP)
if {$step ni {func shift func_model shift_model}} {
  error "Views check: VIEWS_CHECK_STEP must be func, shift, func_model or shift_model, not $step"
}

source flow/settings/platform.tcl

set design    $::env(DESIGN)
set views_dir $::env(VIEWS_DIR)
set check_dir $::env(VIEWS_CHECK_DIR)
file mkdir $check_dir
set_thread_count $::env(NUM_THREADS)

set items [open $check_dir/$step.items w]
proc item {name passed detail} {
  set line [format "  %-4s  %-22s %s" [expr {$passed ? "pass" : "FAIL"}] $name $detail]
  puts $line
  puts $::items $line
  flush $::items
}

proc read_lines {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

proc write_lines {path lines} {
  set file [open $path w]
  puts $file [join $lines "\n"]
  close $file
}

# Commands of a written SDC, continuation lines joined
proc sdc_commands {path} {
  set commands {}
  set pending ""
  foreach line [read_lines $path] {
    if {[regexp {^\s*(#|$)} $line] && $pending eq ""} continue
    append pending [string trimright $line "\\"] " "
    if {![string match {*\\} $line]} {
      lappend commands [string trim [regsub -all {\s+} $pending " "]]
      set pending ""
    }
  }
  return $commands
}

# Clock of each port delay in the view
proc port_clocks {commands} {
  set clocks {}
  foreach command $commands {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} \
           $command -> direction clock port]} {
      dict set clocks $port [list $direction $clock]
    }
  }
  return $clocks
}

# The view's constraints with every port delay at 0 from its clock and
# no uncertainty or driver: a port's slack then gives its model arc.
# In the shell of a model, the derates stay on cell delays, which the
# models leave to the level above, and the macros' libraries are absent.
proc arc_constraints {commands clocks shell} {
  set kept {}
  foreach command $commands {
    set name [lindex [split $command] 0]
    if {$name in {set_input_delay set_output_delay set_clock_uncertainty set_driving_cell current_design}} continue
    if {$shell && [string match "*get_lib_cells*" $command]} continue
    lappend kept $command
  }
  dict for {port entry} $clocks {
    lassign $entry direction clock
    lappend kept "set_${direction}_delay 0 -clock \[get_clocks {$clock}\] \[get_ports {$port}\]"
  }
  return $kept
}

# Warnings and errors in what a command printed
proc no_warning {text} {
  expr {![regexp {WARNING|ERROR} $text]}
}

proc warnings {text} {
  set found [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $text]
  if {![llength $found]} {
    return "without warning"
  }
  return "with [llength $found] warnings, first: [lindex $found 0]"
}

proc rounded {value} {
  expr {$value eq "none" ? "none" : [format %.2f $value]}
}

# Interface of a port, by the prefix of its name
proc interface {port} {
  foreach {pattern name} {hop_* hop ni_* ni dma_* dma ahb_* ahb scan_* scan} {
    if {[string match $pattern $port]} {
      return $name
    }
  }
  return ""
}

# Worst slack of the paths from or to a port in one scene, or "none"
proc port_slack {port direction scene side} {
  set way [expr {$direction eq "input" ? "-from" : "-to"}]
  with_output_to_variable text {
    report_checks $way [get_ports $port] -scene $scene -path_delay $side -format slack_only
  }
  set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
  if {![llength $slacks]} {
    return none
  }
  return [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
}

# Arcs of each interface port in one scene: setup and clock-to-output
# late from the setup slack, hold and clock-to-output early from the
# hold slack
proc port_arcs {clocks scene} {
  set arcs {}
  dict for {port entry} $clocks {
    if {[interface $port] eq ""} continue
    lassign $entry direction clock
    set period [get_property [get_clocks $clock] period]
    set late  [port_slack $port $direction $scene max]
    set early [port_slack $port $direction $scene min]
    set setup [expr {$late eq "none" ? "none" : $period - $late}]
    if {$early eq "none"} {
      set hold none
    } elseif {$direction eq "input"} {
      set hold [expr {-$early}]
    } else {
      set hold $early
    }
    dict set arcs $port [list $direction $setup $hold]
  }
  return $arcs
}

# ======================================================================
# Block timing
# ======================================================================

# One session for each mode, with the three corners: the project's
# constraints (own), the view, and the view with every port delay at 0
# for the model arcs. Each corner's libraries and parasitics are named
# by its scenes, so the same cells read from several libraries are
# expected.
if {$step in {func shift}} {
  set mode $step
  set corners {SS TT FF}
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty $lib
    }
  }
  foreach lib $MACRO_LIBS {
    read_liberty $lib
  }
  read_verilog $views_dir/$design.v
  link_design $design

  foreach corner $corners {
    with_output_to_variable text {
      read_spef -name $corner $views_dir/${design}_$corner.spef
    }
    if {$mode eq "func"} {
      item spef_$corner [no_warning $text] "${design}_$corner.spef read [warnings $text]"
    }
  }

  foreach source {own view arcs} {
    set_mode ${source}_$mode
    foreach corner [expr {$source eq "arcs" ? {SS FF} : $corners}] {
      define_scene ${source}_${mode}_$corner -mode ${source}_$mode \
        -liberty [concat [corner_libs $corner] $MACRO_LIBS] -spef $corner
    }
  }

  # The project's constraints, read as the flow reads them after the tree
  set ::clock_tree_built 1
  set_mode own_$mode
  read_sdc [expr {$mode eq "func" ? $::env(SDC_FILE) : $::env(SHIFT_SDC_FILE)}]

  # The view; any warning fails it
  set view $views_dir/${design}_$mode.sdc
  set_mode view_$mode
  if {[catch {with_output_to_variable text { read_sdc $view }} message]} {
    item sdc_read_$mode 0 "[file tail $view] stops: $message"
  } else {
    item sdc_read_$mode [no_warning $text] "[file tail $view] read into a fresh session [warnings $text]"
  }

  # Worst slacks, view against the project's constraints
  foreach corner $corners {
    set figures {}
    foreach source {view own} {
      set scene ${source}_${mode}_$corner
      lappend figures [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene]
    }
    lassign $figures view_setup view_hold own_setup own_hold
    set gap [expr {max(abs($view_setup - $own_setup), abs($view_hold - $own_hold))}]
    item sdc_${mode}_$corner [expr {$gap <= 1.0}] [format \
      "view setup %.1f hold %.1f ps, own setup %.1f hold %.1f ps, apart %.2f ps (at most 1)" \
      $view_setup $view_hold $own_setup $own_hold $gap]
  }

  # The block's own arcs at each interface port
  set commands [sdc_commands $view]
  set clocks [port_clocks $commands]
  write_lines $check_dir/arcs_$mode.sdc [arc_constraints $commands $clocks 0]
  set_mode arcs_$mode
  read_sdc $check_dir/arcs_$mode.sdc
  set arcs_file [open $check_dir/block_arcs_$mode.tsv w]
  foreach corner {SS FF} {
    dict for {port arcs} [port_arcs $clocks arcs_${mode}_$corner] {
      lassign $arcs direction setup hold
      puts $arcs_file [join [list $corner $port $direction [rounded $setup] [rounded $hold]] "\t"]
    }
  }
  close $arcs_file
  puts $items "# complete"
  exit
}

# ======================================================================
# Timing models
# ======================================================================

# The model of the mode at SS and FF, in a shell whose ports are the
# block's
set mode [lindex [split $step _] 0]
set ports {}
foreach line [read_lines $views_dir/$design.v] {
  if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);$} $line -> direction range name]} {
    lappend ports [list $direction [string trim $range] $name]
  } elseif {[regexp {^\s*wire\s} $line]} {
    break
  }
}
set shell [list "module ${design}_model ([join [lmap port $ports { lindex $port 2 }] {, }]);"]
foreach port $ports {
  lassign $port direction range name
  lappend shell "  $direction $range $name;"
}
lappend shell "  $design u_model ([join [lmap port $ports { format .%s(%s) [lindex $port 2] [lindex $port 2] }] {, }]);"
lappend shell "endmodule"
write_lines $check_dir/model_shell.v $shell

set prefix [expr {$mode eq "func" ? $design : "${design}_shift"}]
foreach corner {SS FF} {
  read_liberty $views_dir/${prefix}_$corner.lib
}
read_verilog $check_dir/model_shell.v
link_design ${design}_model
set_mode model_$mode
foreach corner {SS FF} {
  define_scene model_${mode}_$corner -mode model_$mode -liberty ${prefix}_$corner
}

set commands [sdc_commands $views_dir/${design}_$mode.sdc]
set clocks [port_clocks $commands]
write_lines $check_dir/model_arcs_$mode.sdc [arc_constraints $commands $clocks 1]
read_sdc $check_dir/model_arcs_$mode.sdc

set block {}
foreach line [read_lines $check_dir/block_arcs_$mode.tsv] {
  lassign [split $line "\t"] corner port direction setup hold
  dict set block $corner $port [list $setup $hold]
}

# Each arc of the model against the block's own, worst by interface
foreach corner {SS FF} {
  set worst {}
  set members {}
  dict for {port arcs} [port_arcs $clocks model_${mode}_$corner] {
    lassign $arcs direction setup hold
    lassign {none none} block_setup block_hold
    if {[dict exists $block $corner $port]} {
      lassign [dict get $block $corner $port] block_setup block_hold
    }
    foreach kind [list ${direction}_setup ${direction}_hold] model_value [list $setup $hold] block_value [list $block_setup $block_hold] {
      set model_value [rounded $model_value]
      if {$model_value eq "none" && $block_value eq "none"} continue
      if {"none" in [list $model_value $block_value]} {
        set gap Inf
      } else {
        set gap [expr {abs($model_value - $block_value)}]
      }
      set name [interface $port]
      dict set members $name $port 1
      if {![dict exists $worst $name $kind] || $gap > [lindex [dict get $worst $name $kind] 0]} {
        dict set worst $name $kind [list $gap $port]
      }
    }
  }
  foreach name {hop ni dma ahb scan} {
    set parts {}
    set passed 1
    foreach kind {input_setup input_hold output_setup output_hold} label {setup hold "clock-to-output late" "early"} {
      if {![dict exists $worst $name $kind]} continue
      lassign [dict get $worst $name $kind] gap port
      if {$gap > 5.0} {
        set passed 0
      }
      lappend parts [expr {$gap == Inf ? "$label missing at $port" :
        $gap > 5.0 ? [format "%s %.2f ps at %s" $label $gap $port] : [format "%s %.2f ps" $label $gap]}]
    }
    set count [expr {[dict exists $members $name] ? [dict size [dict get $members $name]] : 0}]
    item model_${mode}_${corner}_$name [expr {$passed && [llength $parts]}] \
      "$count ports, model and block apart at most (5 ps): [join $parts {, }]"
  }
}
puts $items "# complete"
