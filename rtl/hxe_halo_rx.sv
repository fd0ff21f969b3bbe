// ----------------------------------------------------------------------
// hxe_halo_rx.sv
// Halo receiver: flit checks, halo writes, slot states
// ----------------------------------------------------------------------

module hxe_halo_rx (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,

  input  logic         rx_valid,
  output logic         rx_ready,
  // bits 255:209 of a flit are ignored on ingress
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] rx_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         halo_we,
  output logic [7:0]   halo_addr,
  output logic [255:0] halo_wdata,

  output logic [159:0] slot_full,
  input  logic         consume_valid,
  input  logic [7:0]   consume_slot,
  input  logic         exchange_done,

  output logic         expected_parity,
  output logic         error_range,
  output logic         error_duplicate,
  output logic         error_parity
);

  localparam int SLOTS      = 160;
  localparam int FLIT_WIDTH = 209;

  // ----------------------------------------------------------------------
  // Ingress skid buffer
  // ----------------------------------------------------------------------

  // Stage 1 takes the head entry in every cycle, so the second entry of the
  // skid buffer can never fill and is left out. rx_ready is high whenever
  // the unit runs.
  logic                  entry_valid;
  logic [FLIT_WIDTH-1:0] entry_flit;
  logic                  entry_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready    <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      rx_ready    <= run;
      entry_valid <= rx_valid & rx_ready;
    end
  end

  hxe_clock_gate u_entry_gate (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_en),
    .gated_clk   (entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_flit <= rx_data[FLIT_WIDTH-1:0];
  end

  // ----------------------------------------------------------------------
  // Stage 1: range, parity and duplicate checks
  // ----------------------------------------------------------------------

  logic [SLOTS-1:0] slot_read;
  logic [SLOTS-1:0] slot_taken;
  logic [7:0]       slot;
  logic             parity;
  logic             out_of_range;
  logic             wrong_parity;
  logic             taken;
  logic             being_written;
  logic             duplicate;
  logic             pass;

  assign slot          = entry_flit[207:200];
  assign parity        = entry_flit[208];
  assign slot_taken    = slot_full | slot_read;
  assign out_of_range  = slot >= 8'(SLOTS);
  assign wrong_parity  = parity != expected_parity;
  assign being_written = halo_we & (halo_addr == slot);

  // an out-of-range index never reaches the state lookup
  always_comb begin
    taken = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot == 8'(i)) begin
        taken = slot_taken[i];
      end
    end
  end

  assign duplicate = taken | being_written;
  assign pass      = entry_valid & ~out_of_range & ~wrong_parity & ~duplicate;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_range     <= 1'b0;
      error_parity    <= 1'b0;
      error_duplicate <= 1'b0;
    end else begin
      error_range     <= entry_valid & out_of_range;
      error_parity    <= entry_valid & ~out_of_range & wrong_parity;
      error_duplicate <= entry_valid & ~out_of_range & ~wrong_parity & duplicate;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: halo write
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      halo_we <= 1'b0;
    end else begin
      halo_we <= pass;
    end
  end

  // loaded every cycle, since the entry only changes with a new flit
  logic [FLIT_WIDTH-1:0] write_flit;

  always_ff @(posedge clk) begin
    halo_addr  <= slot;
    write_flit <= entry_flit;
  end

  assign halo_wdata = {47'd0, write_flit};

  // ----------------------------------------------------------------------
  // Slot states
  // ----------------------------------------------------------------------

  // EMPTY is neither flag, FULL is slot_full, READ is slot_read. The end of
  // an exchange clears every slot and wins over a write or a consume in the
  // same cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full       <= '0;
      slot_read       <= '0;
      expected_parity <= 1'b0;
    end else if (exchange_done) begin
      slot_full       <= '0;
      slot_read       <= '0;
      expected_parity <= ~expected_parity;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        logic written;
        logic consumed;
        written  = halo_we & (halo_addr == 8'(i));
        consumed = consume_valid & (consume_slot == 8'(i)) & slot_full[i];
        if (written) begin
          slot_full[i] <= 1'b1;
        end else if (consumed) begin
          slot_full[i] <= 1'b0;
          slot_read[i] <= 1'b1;
        end
      end
    end
  end

endmodule
