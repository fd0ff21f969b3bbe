# ----------------------------------------------------------------------
# 3_place.tcl
# Placement, scan chains and repair at the slow corner
# ----------------------------------------------------------------------

set stage_input $::env(RESULTS_DIR)/2_floorplan.odb
source flow/load.tcl
source flow/settings/place.tcl

set_routing_layers -signal $SIGNAL_WIRE_LAYERS -clock $CLOCK_WIRE_LAYERS
set_wire_rc -clock -layer [lindex [split $CLOCK_WIRE_LAYERS -] 0]

# ======================================================================
# Global placement
# ======================================================================

# A first pass with floating pins gives the pin placer the cells' sides
global_placement -skip_io -density $PLACE_DENSITY
source flow/2_pins.tcl
global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

source flow/3_scan_stitch.tcl

# ======================================================================
# Repair and legal placement
# ======================================================================

# The mode's case analysis holds scan_en, which would leave its net
# without a buffer tree; it is freed for the design repair alone.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin $SETUP_SLACK_MARGIN -repair_tns $TNS_END_PERCENT
detailed_placement
check_placement

# ======================================================================
# Constraint checks
# ======================================================================

estimate_parasitics -placement
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
puts $unconstrained
if {[regexp {unconstrained endpoints} $unconstrained]} {
  error "Place: unconstrained endpoints"
}

source flow/check_stage.tcl

# ======================================================================
# Reports
# ======================================================================

set summary $results_dir/3_place_setup_summary.rpt
set paths   $results_dir/3_place_setup.rpt
file delete $summary $paths
foreach clock [all_clocks] {
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 20 -format summary >> $summary
  report_checks -path_delay max -path_group [get_name $clock] -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $paths
}

set cells 0
set slvt_cells 0
set flops 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $TAP_CELL_NAME} continue
  incr cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match SDFH* [$master getName]]} {
    incr flops
  }
}
puts [format "Place: %d cells (%d flops, %.1f%% SLVT), %.1f um2 of cells" \
  $cells $flops [expr {100.0 * $slvt_cells / $cells}] $cell_area]
puts "Place: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

write_db      $results_dir/3_place.odb
write_def     $results_dir/3_place.def
write_verilog -remove_cells [list $TAP_CELL_NAME] $results_dir/3_place.v
