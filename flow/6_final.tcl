# ----------------------------------------------------------------------
# 6_final.tcl
# Fill, extraction, final timing and views
# ----------------------------------------------------------------------

set stage_input $::env(RESULTS_DIR)/5_route.odb
source flow/load_corners.tcl
source flow/settings/route.tcl

# ======================================================================
# Fill
# ======================================================================

# Every threshold flavour needs its own fillers
set fillers [concat $FILL_CELLS [lmap cell $FILL_CELLS { regsub {_L$} $cell _SL }]]
filler_placement $fillers
global_connect
check_placement

# Decap cells beside routed wires must leave them clean
file delete $results_dir/6_final_drc.rpt
detailed_route -check_only -output_drc $results_dir/6_final_drc.rpt
set violations 0
if {[file exists $results_dir/6_final_drc.rpt]} {
  set file [open $results_dir/6_final_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "Final: $violations router violations after fill"

# ======================================================================
# Timing on extracted wires
# ======================================================================

extract_parasitics -for_timing -ext_model_file $RCX_RULES
read_constraints_on_extraction
puts [format "Final: setup WNS %.1f ps, TNS %.1f ps at SS" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts [format "Final: hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
foreach scene {shift_slow shift_fast} {
  puts [format "Final: %s, setup WNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $scene \
    [sta::worst_slack -max -scene $scene] [sta::worst_slack -min -scene $scene] \
    [sta::total_negative_slack -min -scene $scene]]
}
report_checks -path_delay max -scene slow -group_path_count 5 -format summary > $results_dir/6_final_setup.rpt
report_checks -path_delay min -scene fast -group_path_count 5 -format summary > $results_dir/6_final_hold.rpt
report_checks -path_delay min -scene shift_fast -group_path_count 5 -format summary > $results_dir/6_final_shift_hold.rpt

set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL_NAME
      || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "Final: %d cells, %.1f um2 of cells" $cells $cell_area]

source flow/settings/place.tcl
source flow/port_buffers.tcl
set clock_ports [concat [lmap {mux port} $CLOCK_MUXES { set port }] scan_clk]
set unbuffered [unbuffered_ports $clock_ports]
puts "Final: [llength $unbuffered] ports without a buffer [lrange $unbuffered 0 9]"

# ======================================================================
# Views
# ======================================================================

write_db      $results_dir/6_final.odb
write_def     $results_dir/6_final.def
write_verilog -remove_cells [list $TAP_CELL_NAME {*}$fillers] $results_dir/6_final.v
