# ----------------------------------------------------------------------
# cts.tcl (1 GHz grade)
# Skew schedule of the grade
# ----------------------------------------------------------------------

# ======================================================================
# Skew schedule
# ======================================================================

# Release 1.1's groups and offsets, but for the halo macros. The two in
# the north-west corner stand farthest from the tree's root, and on the
# grade's tree the four reached no earlier than -57 to -62 ps at SS
# (runs 29 and 30), so their plan is -60 ps and the join aims where the
# tree can reach. Their inputs keep over 220 ps of setup at 1.000 ns.
#                      group          offset  clock pins
set CLOCK_SCHEDULE {
                       clover_sram    -80     {u_clover0.u_macro/clk u_clover1.u_macro/clk u_clover2.u_macro/clk}
                       walker         -60     {u_gather.walker_*/CLK}
                       even_sram      -95     {u_even0.u_macro/clk u_even1.u_macro/clk}
                       odd_sram       -75     {u_odd0.u_macro/clk u_odd1.u_macro/clk}
                       halo_sram      -60     {u_halo0.u_macro/clk u_halo1.u_macro/clk u_halo2.u_macro/clk u_halo3.u_macro/clk}
}
