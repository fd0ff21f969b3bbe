# ----------------------------------------------------------------------
# eco1_1_edit.tcl
# ECO 1 cells, placement and routing on the released layout
# ----------------------------------------------------------------------

set stage_input $::env(BASE_RESULTS_DIR)/6_final.odb
source flow/load_corners.tcl
source flow/settings/route.tcl
source flow/settings/cts.tcl
source flow/settings/scan.tcl
source flow/eco1_procs.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir

set_routing_layers -signal $SIGNAL_ROUTE_LAYERS -clock $CLOCK_ROUTE_LAYERS
foreach {layers share} $GLOBAL_ROUTE_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $share
}

# The router follows every edit from here on, so that only the nets
# that the edits touch are routed again
global_route -start_incremental

# ======================================================================
# Cells and connections
# ======================================================================

source flow/eco1_netlist.tcl
write_db $eco_dir/1_netlist.odb

# ======================================================================
# Placement
# ======================================================================

# Every released cell stays where it is; the new cells take free sites
# within 10 um of their neighbours, and the fill under them goes
eco_place_all $eco_cells [expr {10 * $dbu}]
global_connect
check_placement

set file [open $eco_dir/2_place_fill_removed.txt w]
puts $file "# Fill taken out under ECO 1 cells, written by flow/eco1_1_edit.tcl"
puts $file [join $eco_fill_removed "\n"]
close $file
write_db $eco_dir/2_place.odb

# ======================================================================
# Routing of the touched nets
# ======================================================================

foreach name [dict keys $eco_nets] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $eco_dir/3_route_congestion.rpt
write_db $eco_dir/3_global.odb

file delete $eco_dir/3_route_drc.rpt
detailed_route -output_drc $eco_dir/3_route_drc.rpt \
  -bottom_routing_layer $ROUTE_BOTTOM_LAYER -top_routing_layer $ROUTE_TOP_LAYER \
  -droute_time_limit $DETAILED_ROUTE_TIME_LIMIT -verbose 1

set violations 0
if {[file exists $eco_dir/3_route_drc.rpt]} {
  set file [open $eco_dir/3_route_drc.rpt]
  set violations [regexp -all -line {^violation type:} [read $file]]
  close $file
}
puts "ECO: routed, $violations router violations"
write_db $eco_dir/3_route.odb
