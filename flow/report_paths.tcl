# ----------------------------------------------------------------------
# report_paths.tcl
# Worst setup path into each endpoint at SS
# ----------------------------------------------------------------------
# Reads PATHS_INPUT (default the final checkpoint) with the slow views and
# the functional constraints (PATHS_SDC, default the flow's), on the
# wires of PATHS_SPEF, on extracted wires if routed, or on estimates, and
# writes every endpoint under PATHS_SLACK_MAX ps of setup slack with the
# start of its worst path to PATHS_OUTPUT.

source flow/settings/platform.tcl
set_thread_count $::env(NUM_THREADS)

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}

set input [expr {[info exists ::env(PATHS_INPUT)] ? $::env(PATHS_INPUT) : "$::env(RESULTS_DIR)/6_final.odb"}]
read_db $input
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : $::env(SDC_FILE)}]
set_propagated_clock [all_clocks]
source $RC_FILE

# Wires
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(PATHS_SPEF)]} {
  read_spef $::env(PATHS_SPEF)
  set wires "[file tail $::env(PATHS_SPEF)]"
} elseif {$routed} {
  extract_parasitics -for_timing -ext_model_file $RCX_RULES
  set wires "extracted"
} else {
  estimate_parasitics -placement
  set wires "estimated"
}

# Endpoints
set slack_max [expr {[info exists ::env(PATHS_SLACK_MAX)] ? $::env(PATHS_SLACK_MAX) : 250}]
set output $::env(PATHS_OUTPUT)
set file [open $output w]
puts $file "# worst setup path into each endpoint under $slack_max ps at SS"
puts $file "# database [file tail $input], wires $wires, period [get_property [get_clocks core_clk] period] ps"
set count 0
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $slack_max] {
  puts $file [format "%.1f %s %s" [expr {[$path slack] * 1e12}] \
    [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  incr count
}
# The gather's address into the spinor banks, whose endpoints are
# mostly named by other paths above
set walker [get_cells -quiet u_gather.walker_*]
foreach {bank macros} {even {u_even0.u_macro u_even1.u_macro} odd {u_odd0.u_macro u_odd1.u_macro}} {
  set path [find_timing_paths -path_delay max -from $walker -to [get_pins -quiet [lmap macro $macros { string cat $macro /addr_in* }]]]
  if {[llength $path]} {
    puts $file [format "# walker into %s bank %.1f %s %s" $bank [expr {[$path slack] * 1e12}] \
      [get_full_name [$path startpoint]] [get_full_name [$path pin]]]
  } else {
    puts $file "# walker into $bank bank: no path"
  }
}
puts $file "# complete"
close $file
puts "Paths: $count endpoints under $slack_max ps written to $output"
