# ----------------------------------------------------------------------
# eco2_4_final.tcl
# ECO 2 checks, timing of the new paths and final views
# ----------------------------------------------------------------------

set eco_dir $::env(ECO_DIR)
set stage_input $eco_dir/3_route.odb
source flow/load_corners.tcl
source flow/settings/route.tcl
source flow/settings/scan.tcl
source flow/eco1_procs.tcl

# The nets that ECO 2 touched, from its pin changes
set file [open $eco_dir/1_pin_changes.txt]
foreach line [split [read $file] "\n"] {
  if {[lindex $line 0] in {add remove new}} {
    dict set ::eco_nets [lindex $line 1] 1
  }
}
close $file

# ======================================================================
# Router's rule check
# ======================================================================

file delete $eco_dir/6_final_drc.rpt
detailed_route -check_only -output_drc $eco_dir/6_final_drc.rpt
set violations 0
if {[file exists $eco_dir/6_final_drc.rpt]} {
  set file [open $eco_dir/6_final_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "ECO final: $violations router violations"

# ======================================================================
# Timing on extracted wires
# ======================================================================

extract_parasitics -for_timing -ext_model_file $RCX_RULES
read_constraints_on_extraction
puts [format "ECO final: new paths: setup %.1f ps at SS, hold %.1f ps at FF, shift setup %.1f ps, shift hold %.1f ps" \
  [eco_worst func max slow] [eco_worst func min fast] [eco_worst shift max shift_slow] [eco_worst shift min shift_fast]]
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

# Every path through a touched net, for the record
set file [open $eco_dir/6_final_new_paths.rpt w]
foreach {mode delay scene} {func max slow func min fast shift max shift_slow shift min shift_fast} {
  set_mode $mode
  puts $file "# $mode, $delay, $scene"
  with_output_to_variable text {
    report_checks -through [get_nets [dict keys $::eco_nets]] -path_delay $delay -scene $scene \
      -group_path_count 40 -endpoint_path_count 1 -format end
  }
  puts $file $text
}
set_mode func
close $file

# ======================================================================
# Views
# ======================================================================

set fillers [concat $FILL_CELLS [lmap cell $FILL_CELLS { regsub {_L$} $cell _SL }]]
eco_write_chains $eco_dir/scan_chains.txt
write_db      $eco_dir/6_final.odb
write_def     $eco_dir/6_final.def
write_verilog -remove_cells [list $TAP_CELL_NAME {*}$fillers] $eco_dir/6_final.v
