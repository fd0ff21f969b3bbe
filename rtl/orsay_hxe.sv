// ----------------------------------------------------------------------
// orsay_hxe.sv
// Orsay-HXE halo-exchange and clover-inverse engine
// ----------------------------------------------------------------------

module orsay_hxe #(
  parameter int CLOVER_LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [18:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [18:0]  scan_out,

  input  logic         hop_sum_valid,
  output logic         hop_sum_ready,
  input  logic [127:0] hop_sum_data,
  output logic         hop_out_valid,
  input  logic         hop_out_ready,
  output logic [127:0] hop_out_data,
  output logic         hop_core_reset,

  output logic         ni_tx_valid,
  input  logic         ni_tx_ready,
  output logic [255:0] ni_tx_data,
  input  logic         ni_rx_valid,
  output logic         ni_rx_ready,
  input  logic [255:0] ni_rx_data,
  input  logic         ni_send_valid,
  output logic         ni_send_ready,
  output logic         ni_halo_credit,
  output logic         ni_core_reset,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [9:0]   dma_addr,
  input  logic [255:0] dma_data,

  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [7:0]   ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp
);

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ======================================================================
  // Clocks and reset
  // ======================================================================

  logic core_clock;
  logic ahb_clock;
  logic reset_early;
  logic reset;

  hxe_clock_mux u_core_clock_mux (
    .clk0    (core_clk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (core_clock)
  );

  hxe_clock_mux u_hclk_mux (
    .clk0    (hclk),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (ahb_clock)
  );

  hxe_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_n     (core_rst_n),
    .reset_early (reset_early),
    .reset       (reset)
  );

  // ======================================================================
  // Unit signals
  // ======================================================================

  logic         run;
  logic [7:0]   boundary_sign;

  // ======================================================================
  // Port handshakes
  // ======================================================================

  // run falls one edge before the synchronised reset rises, so every core
  // handshake is closed before and during reset, and both sides of each
  // port see the same transfers. A send request also waits while an
  // accepted DMA write to the even bank is on its way, so the send reads
  // every write accepted before it.
  logic         dma_even_pending;
  logic         dma_clover_pending;
  logic         gather_send_valid;
  logic         gather_send_ready;
  logic         gather_tx_valid;
  logic         gather_tx_ready;
  logic         rx_rx_valid;
  logic         rx_rx_ready;
  logic         merge_hop_sum_valid;
  logic         merge_hop_sum_ready;
  logic         clover_out_valid;
  logic         clover_out_ready;
  logic         dma_port_valid;
  logic         dma_port_ready;

  assign gather_send_valid   = ni_send_valid & run & ~dma_even_pending;
  assign ni_send_ready       = gather_send_ready & run & ~dma_even_pending;
  assign ni_tx_valid         = gather_tx_valid & run;
  assign gather_tx_ready     = ni_tx_ready & run;
  assign rx_rx_valid         = ni_rx_valid & run;
  assign ni_rx_ready         = rx_rx_ready & run;
  assign merge_hop_sum_valid = hop_sum_valid & run;
  assign hop_sum_ready       = merge_hop_sum_ready & run;
  assign hop_out_valid       = clover_out_valid & run;
  assign clover_out_ready    = hop_out_ready & run;
  assign dma_port_valid      = dma_valid & run;
  assign dma_ready           = dma_port_ready & run;

  // gather
  logic         gather_even_ce;
  logic [5:0]   gather_even_addr;
  logic [511:0] gather_even_rdata;
  logic         gather_busy;
  logic         gather_tx_parity;

  // halo receiver
  logic         rx_halo_we;
  logic [7:0]   rx_halo_addr;
  logic [255:0] rx_halo_wdata;
  logic [159:0] slot_full;
  logic         expected_parity;
  logic         error_range;
  logic         error_duplicate;
  logic         error_parity;

  // merge
  logic         merge_halo_ce;
  logic [7:0]   merge_halo_addr;
  logic         merge_halo_gnt;
  logic [255:0] merge_halo_rdata;
  logic         consume_valid;
  logic [7:0]   consume_slot;
  logic         exchange_done;
  logic         merge_odd_we;
  logic [5:0]   merge_odd_addr;
  logic [511:0] merge_odd_wdata;
  logic         site_done;
  logic         site_taken;

  // clover engine
  logic         clover_odd_ce;
  logic [5:0]   clover_odd_addr;
  logic         clover_odd_gnt;
  logic [511:0] clover_odd_rdata;
  logic         clover_clover_ce;
  logic [7:0]   clover_clover_addr;
  logic [383:0] clover_clover_rdata;

  // DMA
  logic         dma_even_we;
  logic         dma_even_half;
  logic [5:0]   dma_even_addr;
  logic [255:0] dma_even_wdata;
  logic         dma_even_gnt;
  logic         dma_odd_we;
  logic         dma_odd_half;
  logic [5:0]   dma_odd_addr;
  logic [255:0] dma_odd_wdata;
  logic         dma_odd_gnt;
  logic [2:0]   dma_clover_we;
  logic [23:0]  dma_clover_addr;
  logic [383:0] dma_clover_wdata;
  logic         dma_clover_gnt;
  logic         error_unmapped;

  // configuration
  logic [7:0]   config_boundary_sign;
  logic         config_write;
  logic         clear_request;
  logic         status_core_in_reset;
  logic         status_pending;
  logic         status_send_busy;
  logic         status_expected_parity;
  logic         status_egress_parity;
  logic [15:0]  status_err_range;
  logic [15:0]  status_err_duplicate;
  logic [15:0]  status_err_parity;
  logic [15:0]  status_err_dma;
  logic [15:0]  status_exchanges;

  // ======================================================================
  // Units
  // ======================================================================

  hxe_gather u_gather (
    .clk        (core_clock),
    .reset      (reset),
    .run        (run),
    .scan_en    (scan_en),
    .send_valid (gather_send_valid),
    .send_ready (gather_send_ready),
    .tx_valid   (gather_tx_valid),
    .tx_ready   (gather_tx_ready),
    .tx_data    (ni_tx_data),
    .even_ce    (gather_even_ce),
    .even_addr  (gather_even_addr),
    .even_rdata (gather_even_rdata),
    .busy       (gather_busy),
    .tx_parity  (gather_tx_parity)
  );

  hxe_halo_rx u_halo_rx (
    .clk             (core_clock),
    .reset           (reset),
    .run             (run),
    .scan_en         (scan_en),
    .rx_valid        (rx_rx_valid),
    .rx_ready        (rx_rx_ready),
    .rx_data         (ni_rx_data),
    .halo_we         (rx_halo_we),
    .halo_addr       (rx_halo_addr),
    .halo_wdata      (rx_halo_wdata),
    .slot_full       (slot_full),
    .consume_valid   (consume_valid),
    .consume_slot    (consume_slot),
    .exchange_done   (exchange_done),
    .expected_parity (expected_parity),
    .error_range     (error_range),
    .error_duplicate (error_duplicate),
    .error_parity    (error_parity)
  );

  hxe_merge u_merge (
    .clk           (core_clock),
    .reset         (reset),
    .run           (run),
    .scan_en       (scan_en),
    .hop_sum_valid (merge_hop_sum_valid),
    .hop_sum_ready (merge_hop_sum_ready),
    .hop_sum_data  (hop_sum_data),
    .boundary_sign (boundary_sign),
    .slot_full     (slot_full),
    .halo_ce       (merge_halo_ce),
    .halo_addr     (merge_halo_addr),
    .halo_gnt      (merge_halo_gnt),
    .halo_rdata    (merge_halo_rdata),
    .consume_valid (consume_valid),
    .consume_slot  (consume_slot),
    .exchange_done (exchange_done),
    .odd_we        (merge_odd_we),
    .odd_addr      (merge_odd_addr),
    .odd_wdata     (merge_odd_wdata),
    .site_done     (site_done),
    .site_taken    (site_taken)
  );

  hxe_clover #(
    .CLOVER_LANES (CLOVER_LANES)
  ) u_clover (
    .clk          (core_clock),
    .reset        (reset),
    .run          (run),
    .scan_en      (scan_en),
    .site_done    (site_done),
    .dma_pending  (dma_clover_pending),
    .site_taken   (site_taken),
    .odd_ce       (clover_odd_ce),
    .odd_addr     (clover_odd_addr),
    .odd_gnt      (clover_odd_gnt),
    .odd_rdata    (clover_odd_rdata),
    .clover_ce    (clover_clover_ce),
    .clover_addr  (clover_clover_addr),
    .clover_rdata (clover_clover_rdata),
    .out_valid    (clover_out_valid),
    .out_ready    (clover_out_ready),
    .out_data     (hop_out_data)
  );

  hxe_dma u_dma (
    .clk            (core_clock),
    .reset          (reset),
    .run            (run),
    .scan_en        (scan_en),
    .dma_valid      (dma_port_valid),
    .dma_ready      (dma_port_ready),
    .dma_addr       (dma_addr),
    .dma_data       (dma_data),
    .even_we        (dma_even_we),
    .even_half      (dma_even_half),
    .even_addr      (dma_even_addr),
    .even_wdata     (dma_even_wdata),
    .even_gnt       (dma_even_gnt),
    .odd_we         (dma_odd_we),
    .odd_half       (dma_odd_half),
    .odd_addr       (dma_odd_addr),
    .odd_wdata      (dma_odd_wdata),
    .odd_gnt        (dma_odd_gnt),
    .clover_we      (dma_clover_we),
    .clover_addr    (dma_clover_addr),
    .clover_wdata   (dma_clover_wdata),
    .clover_gnt     (dma_clover_gnt),
    .error_unmapped (error_unmapped),
    .even_pending   (dma_even_pending),
    .clover_pending (dma_clover_pending)
  );

  hxe_ahb #(
    .CLOVER_LANES (CLOVER_LANES)
  ) u_ahb (
    .hclk                   (ahb_clock),
    .hresetn                (ahb_hresetn),
    .hsel                   (ahb_hsel),
    .haddr                  (ahb_haddr),
    .htrans                 (ahb_htrans),
    .hwrite                 (ahb_hwrite),
    .hsize                  (ahb_hsize),
    .hwdata                 (ahb_hwdata),
    .hready                 (ahb_hready),
    .hreadyout              (ahb_hreadyout),
    .hrdata                 (ahb_hrdata),
    .hresp                  (ahb_hresp),
    .boundary_sign          (config_boundary_sign),
    .config_write           (config_write),
    .clear_request          (clear_request),
    .status_core_in_reset   (status_core_in_reset),
    .status_pending         (status_pending),
    .status_send_busy       (status_send_busy),
    .status_expected_parity (status_expected_parity),
    .status_egress_parity   (status_egress_parity),
    .status_err_range       (status_err_range),
    .status_err_duplicate   (status_err_duplicate),
    .status_err_parity      (status_err_parity),
    .status_err_dma         (status_err_dma),
    .status_exchanges       (status_exchanges)
  );

  hxe_cdc u_cdc (
    .hclk                   (ahb_clock),
    .hresetn                (ahb_hresetn),
    .config_boundary_sign   (config_boundary_sign),
    .config_write           (config_write),
    .clear_request          (clear_request),
    .status_core_in_reset   (status_core_in_reset),
    .status_pending         (status_pending),
    .status_send_busy       (status_send_busy),
    .status_expected_parity (status_expected_parity),
    .status_egress_parity   (status_egress_parity),
    .status_err_range       (status_err_range),
    .status_err_duplicate   (status_err_duplicate),
    .status_err_parity      (status_err_parity),
    .status_err_dma         (status_err_dma),
    .status_exchanges       (status_exchanges),
    .clk                    (core_clock),
    .reset                  (reset),
    .reset_early            (reset_early),
    .error_range            (error_range),
    .error_duplicate        (error_duplicate),
    .error_parity           (error_parity),
    .error_unmapped         (error_unmapped),
    .exchange_done          (exchange_done),
    .busy                   (gather_busy),
    .expected_parity        (expected_parity),
    .tx_parity              (gather_tx_parity),
    .run                    (run),
    .boundary_sign          (boundary_sign)
  );

  // ======================================================================
  // Exchange credit
  // ======================================================================

  logic halo_credit_q;

  always_ff @(posedge core_clock) begin
    if (reset) begin
      halo_credit_q <= 1'b0;
    end else begin
      halo_credit_q <= run & exchange_done;
    end
  end

  assign ni_halo_credit = halo_credit_q;

  // ======================================================================
  // Core reset to the neighbours
  // ======================================================================

  // High from the cycle after the ports close for a core reset until they
  // open again, so the network interface and the hop engine abandon the
  // application and start again from its beginning.
  logic ni_core_reset_q;
  logic hop_core_reset_q;

  always_ff @(posedge core_clock) begin
    ni_core_reset_q  <= ~run;
    hop_core_reset_q <= ~run;
  end

  assign ni_core_reset  = ni_core_reset_q;
  assign hop_core_reset = hop_core_reset_q;

  // ======================================================================
  // Bank arbitration
  // ======================================================================

  logic         even0_ce;
  logic         even0_we;
  logic         even1_ce;
  logic         even1_we;
  logic [5:0]   even_addr;
  logic         odd0_ce;
  logic         odd0_we;
  logic [255:0] odd0_wdata;
  logic         odd1_ce;
  logic         odd1_we;
  logic [255:0] odd1_wdata;
  logic [5:0]   odd_addr;
  logic         clover0_ce;
  logic         clover0_we;
  logic [7:0]   clover0_addr;
  logic         clover1_ce;
  logic         clover1_we;
  logic [7:0]   clover1_addr;
  logic         clover2_ce;
  logic         clover2_we;
  logic [7:0]   clover2_addr;
  logic         halo_ce;
  logic         halo_we;
  logic [7:0]   halo_addr;

  // even: gather read, DMA write
  assign dma_even_gnt = ~gather_even_ce;
  assign even0_ce     = gather_even_ce | (dma_even_we & ~dma_even_half);
  assign even0_we     = dma_even_gnt & dma_even_we & ~dma_even_half;
  assign even1_ce     = gather_even_ce | (dma_even_we & dma_even_half);
  assign even1_we     = dma_even_gnt & dma_even_we & dma_even_half;
  assign even_addr    = gather_even_ce ? gather_even_addr : dma_even_addr;

  // odd: merge write, clover read, DMA write
  assign clover_odd_gnt = ~merge_odd_we;
  assign dma_odd_gnt    = ~merge_odd_we & ~clover_odd_ce;
  assign odd0_ce        = merge_odd_we | clover_odd_ce | (dma_odd_we & ~dma_odd_half);
  assign odd0_we        = merge_odd_we | (dma_odd_gnt & dma_odd_we & ~dma_odd_half);
  assign odd1_ce        = merge_odd_we | clover_odd_ce | (dma_odd_we & dma_odd_half);
  assign odd1_we        = merge_odd_we | (dma_odd_gnt & dma_odd_we & dma_odd_half);
  assign odd_addr       = merge_odd_we ? merge_odd_addr : (clover_odd_ce ? clover_odd_addr : dma_odd_addr);
  assign odd0_wdata     = merge_odd_we ? merge_odd_wdata[255:0] : dma_odd_wdata;
  assign odd1_wdata     = merge_odd_we ? merge_odd_wdata[511:256] : dma_odd_wdata;

  // clover: clover read, DMA write
  assign dma_clover_gnt = ~clover_clover_ce;
  assign clover0_ce     = clover_clover_ce | dma_clover_we[0];
  assign clover0_we     = dma_clover_gnt & dma_clover_we[0];
  assign clover0_addr   = clover_clover_ce ? clover_clover_addr : dma_clover_addr[7:0];
  assign clover1_ce     = clover_clover_ce | dma_clover_we[1];
  assign clover1_we     = dma_clover_gnt & dma_clover_we[1];
  assign clover1_addr   = clover_clover_ce ? clover_clover_addr : dma_clover_addr[15:8];
  assign clover2_ce     = clover_clover_ce | dma_clover_we[2];
  assign clover2_we     = dma_clover_gnt & dma_clover_we[2];
  assign clover2_addr   = clover_clover_ce ? clover_clover_addr : dma_clover_addr[23:16];

  // halo: receiver write, merge read
  assign merge_halo_gnt = ~rx_halo_we;
  assign halo_ce        = rx_halo_we | merge_halo_ce;
  assign halo_we        = rx_halo_we;
  assign halo_addr      = rx_halo_we ? rx_halo_addr : merge_halo_addr;

  // ======================================================================
  // Macros
  // ======================================================================

  hxe_sram_64x256 u_even0 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (even0_ce),
    .we      (even0_we),
    .addr    (even_addr),
    .wdata   (dma_even_wdata),
    .rdata   (gather_even_rdata[255:0])
  );

  hxe_sram_64x256 u_even1 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (even1_ce),
    .we      (even1_we),
    .addr    (even_addr),
    .wdata   (dma_even_wdata),
    .rdata   (gather_even_rdata[511:256])
  );

  hxe_sram_64x256 u_odd0 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (odd0_ce),
    .we      (odd0_we),
    .addr    (odd_addr),
    .wdata   (odd0_wdata),
    .rdata   (clover_odd_rdata[255:0])
  );

  hxe_sram_64x256 u_odd1 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (odd1_ce),
    .we      (odd1_we),
    .addr    (odd_addr),
    .wdata   (odd1_wdata),
    .rdata   (clover_odd_rdata[511:256])
  );

  hxe_sram_256x128 u_clover0 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (clover0_ce),
    .we      (clover0_we),
    .addr    (clover0_addr),
    .wdata   (dma_clover_wdata[127:0]),
    .rdata   (clover_clover_rdata[127:0])
  );

  hxe_sram_256x128 u_clover1 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (clover1_ce),
    .we      (clover1_we),
    .addr    (clover1_addr),
    .wdata   (dma_clover_wdata[255:128]),
    .rdata   (clover_clover_rdata[255:128])
  );

  hxe_sram_256x128 u_clover2 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (clover2_ce),
    .we      (clover2_we),
    .addr    (clover2_addr),
    .wdata   (dma_clover_wdata[383:256]),
    .rdata   (clover_clover_rdata[383:256])
  );

  hxe_sram_256x64 u_halo0 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (halo_ce),
    .we      (halo_we),
    .addr    (halo_addr),
    .wdata   (rx_halo_wdata[63:0]),
    .rdata   (merge_halo_rdata[63:0])
  );

  hxe_sram_256x64 u_halo1 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (halo_ce),
    .we      (halo_we),
    .addr    (halo_addr),
    .wdata   (rx_halo_wdata[127:64]),
    .rdata   (merge_halo_rdata[127:64])
  );

  hxe_sram_256x64 u_halo2 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (halo_ce),
    .we      (halo_we),
    .addr    (halo_addr),
    .wdata   (rx_halo_wdata[191:128]),
    .rdata   (merge_halo_rdata[191:128])
  );

  hxe_sram_256x64 u_halo3 (
    .clk     (core_clock),
    .scan_en (scan_en),
    .ce      (halo_ce),
    .we      (halo_we),
    .addr    (halo_addr),
    .wdata   (rx_halo_wdata[255:192]),
    .rdata   (merge_halo_rdata[255:192])
  );

endmodule
