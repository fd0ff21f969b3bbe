# ----------------------------------------------------------------------
# eco2_3_load.tcl
# ECO 2 layout read back from the spliced DEF
# ----------------------------------------------------------------------

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
read_def $::env(ECO_DIR)/2_route.def

# DEF gives the core as the rows' extent, which macros cut short; the
# floorplan's core lies the margin inside the die
set block [ord::get_db_block]
set die    [$block getDieArea]
set margin [expr {round($CORE_MARGIN * [$block getDbUnitsPerMicron])}]
set core   [odb::Rect]
$core init [expr {[$die xMin] + $margin}] [expr {[$die yMin] + $margin}] \
  [expr {[$die xMax] - $margin}] [expr {[$die yMax] - $margin}]
$block setCoreArea $core

# DEF keeps neither dont_touch nor the FIRM status that the floorplan
# gave the spares and their ties, so they are set again
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_low [$net getName]]} {
    $net setDoNotTouch 1
  }
}
write_db $::env(ECO_DIR)/3_route.odb
