# ----------------------------------------------------------------------
# tools.mk
# Tool commands of the flow
# ----------------------------------------------------------------------
# The Makefile names each step by the variables below, so that another
# synthesis, layout, equivalence or simulation tool changes this file
# alone.

# ======================================================================
# Tools
# ======================================================================

SYNTH_EXE   ?= gatesyn
PNR_EXE     ?= laypnr
EQCHECK_EXE ?= eqcheck
SIM_EXE     ?= poppy

# ======================================================================
# Steps
# ======================================================================

# Synthesis: tools/synth.tcl reads DESIGN, RTL_FILES, SDC_FILE, SDC_DIR,
# RESULTS_DIR and NUM_THREADS from the environment.
SYNTH_RUN = $(SYNTH_EXE) tools/synth.tcl

# Layout: one Tcl script, then exit. The layout scripts call the tool's
# own commands through the procedures of the hooks file.
PNR_RUN = $(PNR_EXE) -exit -no_splash -threads $(NUM_THREADS)
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Layout messages of a constraint whose object list came out empty
PNR_UNMATCHED = STA-036[0-9]|STA-0471

# Equivalence of the placed netlist against the RTL
EQUIV_RUN = tools/eqcheck.py

# Four-state simulation of one bench run: poppy compiles and runs at once
# and exits 1 on an error or a failed assertion.
FOURSTATE_RUN = poppy sim --timescale 1ns/1ps --top

# Simulation of a layout netlist with the kit cells' functional models:
# specify blocks are left out, so the run has no cell delays.
NETLIST_SIM_RUN = $(SIM_EXE) sim --timescale 1ns/1ps -nospecify --top
