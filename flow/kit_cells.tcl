# ----------------------------------------------------------------------
# kit_cells.tcl
# Kit cell models for local simulation
# ----------------------------------------------------------------------
# Run by yosys -c. Each cell is modelled from the function of its
# slow-corner Liberty view.

source flow/settings/platform.tcl

# The clock gates have only a state table, which read_liberty cannot
# model, so they are left out and the testbench brings its own model.
foreach lib [corner_libs SS] {
  yosys read_liberty -ignore_miss_func $lib
}

yosys write_verilog -noattr $::env(KIT_CELL_MODELS)
