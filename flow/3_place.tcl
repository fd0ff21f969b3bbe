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
# Clock muxes beside their pins
# ======================================================================

# Global placement draws each mux towards its loads, which puts it near
# the core centre. It is set on its pin here, legalised there and then
# kept from moves, sizing and copies.
set clock_muxes {}
foreach {mux port} $CLOCK_MUXES {
  set inst [$block findInst $mux]
  if {$inst eq "NULL"} {
    error "Place: no clock mux $mux"
  }
  set pin_box [[$block findBTerm $port] getBBox]
  set core_box [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core_box xMin]), [$core_box xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core_box yMin]), [$core_box yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  lappend clock_muxes $inst
}

# ======================================================================
# Port buffers
# ======================================================================

# Every port that switches gets its own buffer. buffer_ports leaves out
# the ports that the mode holds constant (scan_en, scan_mode) and the
# clocks, so those without a buffer are given one by insert_buffer; the
# clock ports go straight to their mux beside the pin.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $PORT_BUFFER

source flow/port_buffers.tcl

set clock_ports [lmap {mux port} $CLOCK_MUXES { set port }]
lappend clock_ports scan_clk
set unbuffered [unbuffered_ports $clock_ports]
set held_buffers {}
foreach name $unbuffered {
  set bterm [$block findBTerm $name]
  set label [regsub -all {[^A-Za-z0-9_]} $name _]
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [lmap iterm [[$bterm getNet] getITerms] {
      get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }]
    lappend held_buffers [insert_buffer -buffer_cell $PORT_BUFFER -load_pins $loads \
      -buffer_name port_$label -net_name port_$label]
  } else {
    lappend held_buffers [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_$label -net_name port_$label]
  }
}
puts "Place: [llength $unbuffered] port buffers added where buffer_ports left none"

# Both modes hold these ports constant, so their buffers carry no timed
# path, and the setup repair may take them out unless they are kept
if {$KEEP_HELD_PORT_BUFFERS} {
  foreach buffer $held_buffers {
    set_dont_touch $buffer
  }
  puts "Place: [llength $held_buffers] port buffers of held ports kept from the repairs"
}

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

foreach inst $clock_muxes {
  $inst setPlacementStatus FIRM
  set_dont_touch [get_cells [$inst getName]]
}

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
set unbuffered [unbuffered_ports $clock_ports]
puts "Place: [llength $unbuffered] ports without a buffer [lrange $unbuffered 0 9]"
foreach inst $clock_muxes {
  set pin_box [[$block findBTerm [lindex [dict get $CLOCK_MUXES [$inst getName]]]] getBBox]
  lassign [$inst getLocation] x y
  puts [format "Place: %s %.1f um from its pin" [$inst getName] \
    [expr {(abs($x - [$pin_box xMin]) + abs($y - [$pin_box yMin])) / double($dbu)}]]
}
puts [format "Place: %d cells (%d flops, %.1f%% SLVT), %.1f um2 of cells" \
  $cells $flops [expr {100.0 * $slvt_cells / $cells}] $cell_area]
puts "Place: WNS [format %.1f [sta::worst_slack -max]] ps, TNS [format %.1f [sta::total_negative_slack -max]] ps"

write_db      $results_dir/3_place.odb
write_def     $results_dir/3_place.def
write_verilog -remove_cells [list $TAP_CELL_NAME] $results_dir/3_place.v
