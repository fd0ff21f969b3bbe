# ----------------------------------------------------------------------
# 5_route.tcl
# Global and detailed routing
# ----------------------------------------------------------------------

set stage_input $::env(RESULTS_DIR)/4_cts.odb
source flow/load_corners.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
source flow/settings/route.tcl
source flow/clock_sinks.tcl
source flow/hold_aim.tcl

set_routing_layers -signal $SIGNAL_ROUTE_LAYERS -clock $CLOCK_ROUTE_LAYERS
foreach {layers share} $GLOBAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $share
}

# ======================================================================
# Global route
# ======================================================================

# An overflow stops the stage here, before the detailed router spends
# an hour on it; the congestion report shows where.
global_route -congestion_report_file $results_dir/5_route_congestion.rpt

estimate_parasitics -global_routing
puts [format "Route: global, setup WNS %.1f ps, TNS %.1f ps at SS" \
  [sta::worst_slack -max -scene slow] [sta::total_negative_slack -max -scene slow]]
puts [format "Route: global, hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::worst_slack -min -scene fast] [sta::total_negative_slack -min -scene fast]]
puts [format "Route: global, shift hold WNS %.1f ps, TNS %.1f ps at FF" \
  [sta::worst_slack -min -scene shift_fast] [sta::total_negative_slack -min -scene shift_fast]]

# ======================================================================
# Detailed route
# ======================================================================

file delete $results_dir/5_route_drc.rpt
detailed_route -output_drc $results_dir/5_route_drc.rpt \
  -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
  -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -verbose 1

# ======================================================================
# Repair on extracted wires
# ======================================================================

# Placement estimates read hold up to 14 ps away from extraction at one
# end in a hundred (run 12), so hold is repaired once more on extracted
# wires, with the constraints read again on them.
extract_parasitics -for_timing -ext_model_file $RCX_RULES
read_constraints_on_extraction
sram_hold_aim_on
unset_dont_use $HOLD_CELLS
repair_extracted $RCX_RULES $CTS_SETUP_MARGIN $HOLD_MARGIN
set_dont_use $HOLD_CELLS
sram_hold_aim_off
puts [format "Route: repaired, setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -scene slow] [sta::worst_slack -min -scene fast]]
puts [format "Route: repaired, shift setup WNS %.1f ps at SS, hold WNS %.1f ps at FF" \
  [sta::worst_slack -max -scene shift_slow] [sta::worst_slack -min -scene shift_fast]]

file delete $results_dir/5_route_drc.rpt
detailed_route -check_only -output_drc $results_dir/5_route_drc.rpt
set violations 0
if {[file exists $results_dir/5_route_drc.rpt]} {
  set file [open $results_dir/5_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "Route: detailed, $violations violations"

write_db $results_dir/5_route.odb
