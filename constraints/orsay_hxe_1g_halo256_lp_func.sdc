# ----------------------------------------------------------------------
# orsay_hxe_1g_halo256_lp_func.sdc
# Functional mode constraints of the low-power halo derivative
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF (the ASAP7 libraries' units).

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name hclk     -period 5000 [get_ports hclk]

set_clock_uncertainty -setup  35 [get_clocks core_clk]
set_clock_uncertainty -hold    8 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold    8 [get_clocks hclk]

# ======================================================================
# Mode
# ======================================================================

# Functional mode: both clock muxes pass their functional clock and no
# flop shifts.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# The tester holds the scan clock low outside scan shift.
set_case_analysis 0 [get_ports scan_clk]

# ======================================================================
# Clock gates
# ======================================================================

# Every gate is the kit's integrated clock gate behind hxe_clock_gate.
# Its cell carries the gating check: each enable is timed for setup and
# hold against the clock at the gate's own clock pin, which runs ahead
# of the flops behind it. No gate's enable has an exception.

# ======================================================================
# On-chip variation
# ======================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only, so their delays take 10%
# each way and their setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram7_64x256 */fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ======================================================================
# Drivers and loads
# ======================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L [all_inputs]
set_load 5 [all_outputs]

# ======================================================================
# Skew schedule
# ======================================================================
# Planned offsets at SS, against the mean arrival at the unscheduled
# core_clk flops. Before the tree they stand as ideal latencies; after it
# the tree itself carries them and these lines are not read.
#
#   group          sinks                               offset   FF about
#   clover SRAM    u_clover0..2 macro clock pins       -80 ps   -54 ps
#   walker         u_gather walker address loop        -60 ps   -40 ps
#   even SRAM      u_even0..1 macro clock pins         -95 ps   -64 ps
#   odd SRAM       u_odd0..1 macro clock pins          -75 ps   -50 ps
#   halo SRAM      u_halo macro clock pin              -60 ps   -40 ps
#
# The even, odd and halo macros move early for hold at their inputs: a
# staging flop's clock to output at FF is 30 to 36 ps against the macros'
# 55 ps hold check. At 1.000 ns their input paths keep over 220 ps of
# setup at SS with the offsets, so these three stand at nominal until the
# tree is built. With that much slack they would not change synthesis or
# placement. The one halo macro stands where the grade's four stood, and
# the tree reaches it no earlier than about -60 ps, which sets its plan.
# The walker stays 35 ps after the even macros, so its address path pays
# 35 ps of setup and its hold needs no cells.

if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  # The clover macros launch 80 ps early, which the clover reads into
  # the lane operand registers earn; their input staging flops pay it.
  set_clock_latency -80 [get_pins {u_clover0.u_macro/clk u_clover1.u_macro/clk u_clover2.u_macro/clk}]

  # The walker's one-cycle address loop moves as a whole, 60 ps early, so
  # its next address reaches the even spinor macros 60 ps sooner.
  set_clock_latency -60 [get_pins u_gather.walker_*/CLK]
}

# ======================================================================
# core_clk interfaces
# ======================================================================

set core [at_mean_arrival core_clk]

# Hop engine, west edge, adjacent
set hop_inputs  [get_ports {hop_sum_valid hop_sum_data[*] hop_out_ready}]
set hop_outputs [get_ports {hop_sum_ready hop_out_valid hop_out_data[*] hop_core_reset}]
set_input_delay  {*}$core -max 515 $hop_inputs
set_input_delay  {*}$core -min   0 $hop_inputs
set_output_delay {*}$core -max 515 $hop_outputs
set_output_delay {*}$core -min   0 $hop_outputs

# Network interface, north edge, across the tile
set ni_inputs  [get_ports {ni_tx_ready ni_rx_valid ni_rx_data[*] ni_send_valid}]
set ni_outputs [get_ports {ni_tx_valid ni_tx_data[*] ni_rx_ready ni_send_ready ni_halo_credit ni_core_reset}]
set_input_delay  {*}$core -max 625 $ni_inputs
set_input_delay  {*}$core -min   0 $ni_inputs
set_output_delay {*}$core -max 625 $ni_outputs
set_output_delay {*}$core -min   0 $ni_outputs

# DMA, south edge
set dma_inputs  [get_ports {dma_valid dma_addr[*] dma_data[*]}]
set dma_outputs [get_ports {dma_ready}]
set_input_delay  {*}$core -max 460 $dma_inputs
set_input_delay  {*}$core -min   0 $dma_inputs
set_output_delay {*}$core -max 460 $dma_outputs
set_output_delay {*}$core -min   0 $dma_outputs

# ======================================================================
# hclk interface
# ======================================================================

set ahb [at_mean_arrival hclk]

# AHB-Lite, east edge; ahb_hresetn is released on hclk by the fabric
set ahb_inputs  [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_input_delay  {*}$ahb -max 2500 $ahb_inputs
set_input_delay  {*}$ahb -min    0 $ahb_inputs
set_output_delay {*}$ahb -max 2500 $ahb_outputs
set_output_delay {*}$ahb -min    0 $ahb_outputs

# ======================================================================
# Asynchronous inputs and crossings
# ======================================================================

# core_rst_n is asynchronous and enters only the core reset synchroniser,
# whose first stage it must reach within a cycle.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# Configuration and status cross by snapshot: the data is held for at
# least two cycles of the receiving clock before the synchronised toggle
# captures it, so one core_clk period bounds every crossing path.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ======================================================================
# Test ports
# ======================================================================

# The chains' ports stand beside the DMA pins on the south edge. In this
# mode scan_en is low, so these paths carry no function; they are timed
# so that every endpoint stays constrained, the core_clk chains with the
# DMA budget and the hclk chain (bit 18) with the AHB budget.
set scan_core_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17]}]
set_input_delay  {*}$core -max 460 $scan_core_inputs
set_input_delay  {*}$core -min   0 $scan_core_inputs
set_output_delay {*}$core -max 460 $scan_core_outputs
set_output_delay {*}$core -min   0 $scan_core_outputs

set scan_ahb_input  [get_ports {scan_in[18]}]
set scan_ahb_output [get_ports {scan_out[18]}]
set_input_delay  {*}$ahb -max 2500 $scan_ahb_input
set_input_delay  {*}$ahb -min    0 $scan_ahb_input
set_output_delay {*}$ahb -max 2500 $scan_ahb_output
set_output_delay {*}$ahb -min    0 $scan_ahb_output
