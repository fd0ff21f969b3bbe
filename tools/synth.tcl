# ----------------------------------------------------------------------
# synth.tcl
# Synthesis of orsay_hxe to the ASAP7 slow corner
# ----------------------------------------------------------------------
# Inputs come from the environment that tools.mk sets.

set results $::env(RESULTS_DIR)
file mkdir $results

set_thread_count $::env(NUM_THREADS)

# ======================================================================
# Libraries
# ======================================================================

source flow/settings/platform.tcl

# LVT first, so that registers and buffers default to it; SLVT stays
# open for the late paths. The macro views come last because the first
# Liberty file sets the units.
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
set_dont_use $DONT_USE_CELLS
read_lef [concat $TECH_LEF $SC_LEF $MACRO_LEFS]

# ======================================================================
# Design
# ======================================================================

# Registers stay as written, so that the sign-off RTL check and the scan
# chains see every register of the source under its own name. Flattened
# names keep the dot (u_gather.walker_count), as the equivalence
# reference names them; constraints name inner pins so too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $::env(DESIGN) {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# ======================================================================
# Build
# ======================================================================

file delete -force $results/1_synth_stages
synthesize -stages $results/1_synth_stages

write_netlist $results/1_synth.v

# ======================================================================
# Reports
# ======================================================================

report_results                > $results/1_synth_results.rpt
report_cell_usage             > $results/1_synth_cells.rpt
report_design_area            > $results/1_synth_area.rpt
report_checks -path_count 20  > $results/1_synth_checks.rpt
