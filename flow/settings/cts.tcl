# ----------------------------------------------------------------------
# cts.tcl
# Clock tree, skew schedule and hold repair settings
# ----------------------------------------------------------------------

# ======================================================================
# Tree
# ======================================================================

# SLVT buffers keep the core_clk insertion under 350 ps at SS; LVT ones
# gave about 375 ps at the same skew. They add about 1.4% of the cells
# to the SLVT share.
set CTS_BUFFERS     {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_SL

# Slew aim at the register clock pins at SS and the tree's skew bound, in
# ps. Sign-off holds the clock pins to 60 ps at the typical corner.
set CTS_MAX_SLEW 50
set CTS_MAX_SKEW 40

# Clock trunks are routed on M5 and M6 at double width and spacing.
# Double width halves the resistance of M5, and double spacing keeps the
# capacitance near that of a single-width wire.
#                      layer  resistance  capacitance (per um)
set CLOCK_WIRE_RC     {M5     0.00965     0.1716}
set CLOCK_ROUTE_LAYERS M5-M6
set CLOCK_NDR_NAME     clock_double
set CLOCK_NDR_LAYERS   {M5 M6}

# ======================================================================
# Skew schedule
# ======================================================================

# Sinks held off the tree and joined after it, with their offset at SS
# against the mean arrival at the unscheduled core_clk flops, in ps.
# Every SRAM clock pin is joined so: the tree builder would otherwise put
# the macros on a tree of their own with arrivals far from the flops'.
#                      group          offset  clock pins
set CLOCK_SCHEDULE {
                       clover_sram    -80     {u_clover0.u_macro/clk u_clover1.u_macro/clk u_clover2.u_macro/clk}
                       walker         -60     {u_gather.walker_*/CLK}
                       even_sram      -95     {u_even0.u_macro/clk u_even1.u_macro/clk}
                       odd_sram       -75     {u_odd0.u_macro/clk u_odd1.u_macro/clk}
                       halo_sram      -70     {u_halo0.u_macro/clk u_halo1.u_macro/clk u_halo2.u_macro/clk u_halo3.u_macro/clk}
}

# Groups that the offset report holds to the plan
set SCHEDULED_GROUPS {clover_sram walker even_sram odd_sram halo_sram}

# Limits of the offsets at SS, in ps
set OFFSET_PLAN_LIMIT    20
set OFFSET_NOMINAL_LIMIT 150

# The join aims within this much of the plan, in ps
set JOIN_TOLERANCE 4

# Cell that drives each joined group and repeats its way from the tap,
# the distance between repeaters in um, and the cell that trims it
set JOIN_DRIVER BUFx12f_ASAP7_75t_SL
set JOIN_REACH  50
set JOIN_TRIM   BUFx2_ASAP7_75t_SL

# Taps tried for each group, nearest to the aim first
set JOIN_TRIALS 8

# ======================================================================
# Timing repair after the tree
# ======================================================================

# The platform's dont-use pattern *xp* bars the HB delay cells, which the
# hold budget assumes; they are freed for hold repair alone.
set HOLD_CELLS {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Slack aims, in ps. Setup repair aims at 0 beyond the uncertainty.
set CTS_SETUP_MARGIN 0

# Hold aims beyond the 8 ps hold uncertainty, in ps. At the SRAM inputs
# the aim is 10 ps, because the macros' timing views are typical only.
# Elsewhere the aim covers the flow's error against the sign-off. On
# run 12's layout, with the constraints read on extracted wires, the
# flow's hold at FF read at most 5.5 ps more than the sign-off's at
# register pins and 4.9 ps more on input-port paths, in either mode
# (every endpoint under 40 ps of hold slack, about 26,000 a mode), so
# 6 ps. The constraints keep the specified uncertainty. The SRAM aim
# reaches the repairs as a higher hold uncertainty on the SRAM clock
# pins while they run.
set HOLD_MARGIN      6
set HOLD_MARGIN_SRAM 10

# Hold buffers stay under this share of the cell area (limit), and the
# aim of release 1.1 is a quarter of it
set HOLD_AREA_LIMIT 0.10
set HOLD_AREA_AIM   0.025

# ======================================================================
# hclk tree in shift
# ======================================================================

# Delay cell in front of the hclk tree's root, and how close its mean
# scan_clk arrival must come to that of the core_clk flops, in ps
set HCLK_TRIM      BUFx2_ASAP7_75t_L
set HCLK_TOLERANCE 6

# A speed grade's own values, where it has a file of this name, follow
# and override the release's
if {[info exists ::env(GRADE_SETTINGS)]
    && [file exists $::env(GRADE_SETTINGS)/[file tail [info script]]]} {
  source $::env(GRADE_SETTINGS)/[file tail [info script]]
}
