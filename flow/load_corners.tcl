# ----------------------------------------------------------------------
# load_corners.tcl
# Checkpoint with slow and fast views, after the tree
# ----------------------------------------------------------------------
# Sourced at the start of the stages from the clock tree on. The stage
# sets stage_input to the checkpoint of the stage before. Setup is
# judged at the slow corner and hold at the fast one, so both views are
# loaded into one session, for the functional and the shift mode.

source flow/settings/platform.tcl
source flow/settings/floorplan.tcl
source $::env(LAYOUT_HOOKS)

set design      $::env(DESIGN)
set results_dir $::env(RESULTS_DIR)
set_thread_count $::env(NUM_THREADS)

# ======================================================================
# Views
# ======================================================================

define_corners slow fast

read_lef $TECH_LEF
foreach lef [concat $SC_LEF $MACRO_LEFS] {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty -corner slow $lib
}
foreach lib $FAST_LIB_FILES {
  read_liberty -corner fast $lib
}

# ======================================================================
# Design
# ======================================================================

read_db $stage_input

# The constraints take the tree's own arrivals once it stands: the ideal
# latencies of the schedule drop out and the port budgets count from the
# mean arrival. A stage that builds the tree reads them again after it.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 1
}
set_mode func
read_sdc $::env(SDC_FILE)
source $RC_FILE

# Scan shift is timed beside the functional mode, so that repairs see
# its hold paths too. Its scenes must stand before its constraints are
# read, because the port budgets look up the mean arrival in them.
set_mode shift
define_scene shift_slow -mode shift -liberty $SLOW_LIB_FILES
define_scene shift_fast -mode shift -liberty $FAST_LIB_FILES
read_sdc $::env(SHIFT_SDC_FILE)
set_mode func
set_dont_use $DONT_USE_CELLS

# The port budgets count from the register nearest the mean arrival,
# picked when the constraints are read. Once the wires are extracted the
# constraints are read again, so that the pick rests on the arrivals that
# the sign-off sees: picked on unextracted wires, the shift-mode budgets
# read input-port hold up to 8 ps better than the sign-off did (run 12).
proc read_constraints_on_extraction {} {
  set_mode func
  read_sdc $::env(SDC_FILE)
  set_mode shift
  read_sdc $::env(SHIFT_SDC_FILE)
  set_mode func
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
