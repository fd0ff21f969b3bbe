# ----------------------------------------------------------------------
# orsay_hxe_1g_halo256_lp_shift.sdc
# Scan shift mode constraints of the low-power halo derivative
# ----------------------------------------------------------------------
# Times in ps, capacitances in fF (the ASAP7 libraries' units).

source /opt/signoff/sdc.tcl

# ======================================================================
# Clocks
# ======================================================================

# Both clock muxes pass scan_clk; core_clk and hclk are not defined in
# this mode.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold   8 [get_clocks scan_clk]

# ======================================================================
# Mode
# ======================================================================

# Shift mode: the muxes select scan_clk and every flop takes its scan
# input. scan_en opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are held low while the tester shifts.
set_case_analysis 0 [get_ports core_clk]
set_case_analysis 0 [get_ports hclk]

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
# scan_clk interfaces
# ======================================================================

set scan [at_mean_arrival scan_clk]

# The tester drives and samples every pin with a fifth of the period
set scan_inputs  [get_ports {scan_in[*] hop_sum_valid hop_sum_data[*] hop_out_ready ni_tx_ready ni_rx_valid ni_rx_data[*] ni_send_valid dma_valid dma_addr[*] dma_data[*] ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set scan_outputs [all_outputs]
set_input_delay  {*}$scan -max 2000 $scan_inputs
set_input_delay  {*}$scan -min    0 $scan_inputs
set_output_delay {*}$scan -max 2000 $scan_outputs
set_output_delay {*}$scan -min    0 $scan_outputs

# ======================================================================
# Asynchronous inputs
# ======================================================================

# core_rst_n is asynchronous and enters only the core reset synchroniser.
set_input_delay -clock scan_clk 0 [get_ports core_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
