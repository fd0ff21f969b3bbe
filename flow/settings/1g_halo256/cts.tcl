# ----------------------------------------------------------------------
# cts.tcl (one-macro halo derivative of the 1 GHz grade)
# Skew schedule of the derivative
# ----------------------------------------------------------------------
source flow/settings/1g/[file tail [info script]]

# ======================================================================
# Skew schedule
# ======================================================================
# The grade's groups and offsets, with the halo group on the one macro's
# clock pin. Its offset is derived in specification section 19.4.
#                      group          offset  clock pins
set CLOCK_SCHEDULE {
                       clover_sram    -80     {u_clover0.u_macro/clk u_clover1.u_macro/clk u_clover2.u_macro/clk}
                       walker         -60     {u_gather.walker_*/CLK}
                       even_sram      -95     {u_even0.u_macro/clk u_even1.u_macro/clk}
                       odd_sram       -75     {u_odd0.u_macro/clk u_odd1.u_macro/clk}
                       halo_sram      -60     {u_halo.u_macro/clk}
}
