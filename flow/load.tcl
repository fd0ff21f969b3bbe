# ----------------------------------------------------------------------
# load.tcl
# Views, netlist or checkpoint, constraints and wire values
# ----------------------------------------------------------------------
# Sourced at the start of every stage. The stage sets stage_input to the
# synthesized netlist or to the checkpoint of the stage before.

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
set_thread_count $::env(NUM_THREADS)

# ======================================================================
# Views
# ======================================================================

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}

# ======================================================================
# Design
# ======================================================================

if {[file extension $stage_input] eq ".odb"} {
  read_db $stage_input
} else {
  read_verilog $stage_input
  link_design $design
}

read_sdc $::env(SDC_FILE)
source $RC_FILE
set_dont_use $DONT_USE_CELLS

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
