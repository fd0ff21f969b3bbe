# ----------------------------------------------------------------------
# eco1_2_final.tcl
# ECO 1 repair of the new paths, fill and final layout
# ----------------------------------------------------------------------

set eco_dir $::env(ECO_DIR)
set stage_input $eco_dir/3_route.odb
source flow/load_corners.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
source flow/eco1_procs.tcl
eco_read_edits

set_routing_layers -signal $SIGNAL_ROUTE_LAYERS -clock $CLOCK_ROUTE_LAYERS
foreach {layers share} $GLOBAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $share
}

proc eco_report_new_paths {label} {
  puts [format "ECO: %s, new paths: setup %.1f ps at SS, hold %.1f ps at FF, shift setup %.1f ps, shift hold %.1f ps" \
    $label [eco_worst func max slow] [eco_worst func min fast] \
    [eco_worst shift max shift_slow] [eco_worst shift min shift_fast]]
}

# ======================================================================
# Timing of the new paths on extracted wires
# ======================================================================

extract_parasitics -for_timing -ext_model_file $RCX_RULES
read_constraints_on_extraction
eco_report_new_paths routed

# ======================================================================
# Hold repair on the new paths
# ======================================================================

# Ends of new paths that miss the flow's hold aim get a delay cell at the
# pin, placed in a free site beside it; the cells are routed as the ECO
# cells were. Setup is only checked here: a new path that misses it
# stops the step.
set hold_cells {}
for {set round 1} {$round <= 3} {incr round} {
  set misses [eco_hold_misses $HOLD_MARGIN]
  if {![dict size $misses]} break
  global_route -start_incremental
  foreach {pin slack} $misses {
    set inst [insert_buffer -buffer_cell HB1xp67_ASAP7_75t_L -load_pins [get_pins $pin] \
      -buffer_name eco1_hold_cell -net_name eco1_hold]
    if {[catch {$inst getName}]} {
      set inst [sta::sta_to_db_inst $inst]
    }
    set name [$inst getName]
    lappend hold_cells $name
    lappend eco_cells $name
    $inst setPlacementStatus NONE
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
      }
    }
    puts [format "ECO: hold %.1f ps at %s, %s added" $slack $pin $name]
  }
  eco_place_all $hold_cells [expr {10 * $dbu}]
  global_connect
  foreach name [dict keys $eco_nets] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
    -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -verbose 1
  extract_parasitics -for_timing -ext_model_file $RCX_RULES
  read_constraints_on_extraction
  eco_report_new_paths "hold round $round"
}
puts "ECO: [llength $hold_cells] hold cells on the new paths"
set misses [eco_hold_misses 0]
if {[dict size $misses]} {
  error "ECO: hold still missed at [dict keys $misses]"
}
if {[eco_worst func max slow] < $CTS_SETUP_MARGIN || [eco_worst shift max shift_slow] < 0} {
  error "ECO: a new path misses setup"
}
write_db $eco_dir/4_repair.odb

# ======================================================================
# Fill
# ======================================================================

# Only the sites left free around the ECO cells are filled again
set fillers [concat $FILL_CELLS [lmap cell $FILL_CELLS { regsub {_L$} $cell _SL }]]
filler_placement $fillers
global_connect
check_placement

file delete $eco_dir/6_final_drc.rpt
detailed_route -check_only -output_drc $eco_dir/6_final_drc.rpt
set violations 0
if {[file exists $eco_dir/6_final_drc.rpt]} {
  set file [open $eco_dir/6_final_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "ECO final: $violations router violations after fill"

# ======================================================================
# Timing on extracted wires
# ======================================================================

extract_parasitics -for_timing -ext_model_file $RCX_RULES
read_constraints_on_extraction
eco_report_new_paths final
puts [format "ECO final: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts [format "ECO final: hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
foreach scene {shift_slow shift_fast} {
  puts [format "ECO final: %s, setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
    [sta::total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scene slow -group_path_count 5 -format summary > $eco_dir/6_final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format summary > $eco_dir/6_final_hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -format summary > $eco_dir/6_final_shift_hold.rpt

# The paths through the new cells, for the record
set new_pins [get_pins -of_objects [get_cells $eco_cells]]
set file [open $eco_dir/6_final_new_paths.rpt w]
foreach {mode delay scene} {func max slow func min fast shift max shift_slow shift min shift_fast} {
  set_mode $mode
  puts $file "# $mode, $delay, $scene"
  with_output_to_variable text {
    report_checks -through [get_nets [dict keys $eco_nets]] -path_delay $delay -scene $scene \
      -group_path_count 40 -endpoint_path_count 1 -format end
  }
  puts $file $text
}
set_mode func
close $file

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL_NAME
      || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "ECO final: %d cells, %.1f um2 of cells, %d added" $cells $cell_area [llength $eco_cells]]

# ======================================================================
# Views
# ======================================================================

eco_write_chains $eco_dir/scan_chains.txt
write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog -remove_cells [list $TAP_CELL_NAME {*}$fillers] $eco_dir/6_final.v
