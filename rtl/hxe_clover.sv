// ----------------------------------------------------------------------
// hxe_clover.sv
// Clover engine: inverted clover blocks on odd sites
// ----------------------------------------------------------------------

module hxe_clover #(
  parameter int CLOVER_LANES = 3
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,

  input  logic         site_done,

  output logic         odd_ce,
  output logic [5:0]   odd_addr,
  input  logic         odd_gnt,
  // bits 511:392 of the spinor word are zero by format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] odd_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         clover_ce,
  output logic [7:0]   clover_addr,
  input  logic [383:0] clover_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  localparam int GROUPS      = 12 / CLOVER_LANES;
  localparam int BANK_DEPTH  = GROUPS - 1;
  localparam int GROUP_WIDTH = $clog2(GROUPS);

  if (CLOVER_LANES < 2 || CLOVER_LANES > 4) begin : g_lanes_check
    $error("CLOVER_LANES must be 2, 3 or 4");
  end

  // ----------------------------------------------------------------------
  // Entry tables
  // ----------------------------------------------------------------------

  // Output row r = 6*block + i takes entries C_block[i][j], j = 0..5. Clover
  // field n sits in active_matrix at 16-bit slot n for block 0 and n - 12
  // for block 1, because fields 36 to 47 are not kept.
  function automatic int row_block(int row);
    return row / 6;
  endfunction

  function automatic int pair_index(int low, int high);
    return low * (11 - low) / 2 + high - low - 1;
  endfunction

  function automatic int real_slot(int row, int column);
    int i;
    int base;
    i    = row % 6;
    base = 36 * row_block(row);
    if (i == column) begin
      return base + i;
    end else if (i < column) begin
      return base + 6 + 2 * pair_index(i, column);
    end else begin
      return base + 6 + 2 * pair_index(column, i);
    end
  endfunction

  function automatic int imag_slot(int row, int column);
    return real_slot(row, column) + 1;
  endfunction

  function automatic bit diagonal(int row, int column);
    return (row % 6) == column;
  endfunction

  function automatic bit lower(int row, int column);
    return (row % 6) > column;
  endfunction

  // ----------------------------------------------------------------------
  // Site credit from the merge
  // ----------------------------------------------------------------------

  // Sites written by the merge and not yet fetched. At most 64 can be
  // outstanding, one operator application.
  logic [6:0] sites_pending;
  logic       fetch_start;

  always_ff @(posedge clk) begin
    if (reset) begin
      sites_pending <= 7'd0;
    end else if (site_done && !fetch_start) begin
      sites_pending <= sites_pending + 7'd1;
    end else if (!site_done && fetch_start) begin
      sites_pending <= sites_pending - 7'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Fetch of the next site
  // ----------------------------------------------------------------------

  logic       switch_site;
  logic       fetching;
  logic [5:0] fetch_site;
  logic       clover_loaded;
  logic       odd_loaded;
  logic       next_valid;

  assign fetch_start = run && (sites_pending != 7'd0) && (!fetching || switch_site);
  assign next_valid  = clover_loaded && odd_loaded;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetching   <= 1'b0;
      fetch_site <= 6'd0;
    end else begin
      if (fetch_start) begin
        fetching   <= 1'b1;
        fetch_site <= fetch_site + 6'd1;
      end else if (switch_site) begin
        fetching   <= 1'b0;
      end
    end
  end

  // clover rows 4*site + q, q = 0..3 on consecutive cycles
  always_ff @(posedge clk) begin
    if (reset) begin
      clover_ce   <= 1'b0;
      clover_addr <= 8'd0;
    end else if (fetch_start) begin
      clover_ce   <= 1'b1;
      clover_addr <= {fetch_site, 2'd0};
    end else if (clover_ce) begin
      clover_ce   <= clover_addr[1:0] != 2'd3;
      clover_addr <= clover_addr + 8'd1;
    end
  end

  // odd word, held until granted
  always_ff @(posedge clk) begin
    if (reset) begin
      odd_ce   <= 1'b0;
      odd_addr <= 6'd0;
    end else if (fetch_start) begin
      odd_ce   <= 1'b1;
      odd_addr <= fetch_site;
    end else if (odd_gnt) begin
      odd_ce   <= 1'b0;
    end
  end

  logic       clover_capture;
  logic [1:0] clover_capture_row;
  logic       odd_capture;

  always_ff @(posedge clk) begin
    if (reset) begin
      clover_capture     <= 1'b0;
      clover_capture_row <= 2'd0;
      odd_capture        <= 1'b0;
    end else begin
      clover_capture     <= clover_ce;
      clover_capture_row <= clover_addr[1:0];
      odd_capture        <= odd_ce && odd_gnt;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      clover_loaded <= 1'b0;
      odd_loaded    <= 1'b0;
    end else begin
      if (clover_capture && clover_capture_row == 2'd3) begin
        clover_loaded <= 1'b1;
      end else if (switch_site) begin
        clover_loaded <= 1'b0;
      end
      if (odd_capture) begin
        odd_loaded <= 1'b1;
      end else if (switch_site) begin
        odd_loaded <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read capture, straight from the macros
  // ----------------------------------------------------------------------

  // Words 5 and 11 and fields 37 to 39 are zero by format, and bits 511:392
  // of the spinor word too, so they are not captured.
  logic [3:0] row_capture_enable;
  logic [3:0] row_capture_clock;
  logic       odd_capture_clock;

  for (genvar q = 0; q < 4; q++) begin : g_row_gate
    assign row_capture_enable[q] = clover_capture && clover_capture_row == 2'(q);

    hxe_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_capture_enable[q]),
      .test_enable (scan_en),
      .gated_clk   (row_capture_clock[q])
    );
  end

  hxe_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (odd_capture),
    .test_enable (scan_en),
    .gated_clk   (odd_capture_clock)
  );

  logic [383:0] captured_row0;
  logic [199:0] captured_row1;
  logic [383:0] captured_row2;
  logic [191:0] captured_row3;
  logic [391:0] captured_spinor;

  always_ff @(posedge row_capture_clock[0]) begin
    captured_row0 <= clover_rdata;
  end

  always_ff @(posedge row_capture_clock[1]) begin
    captured_row1 <= clover_rdata[199:0];
  end

  always_ff @(posedge row_capture_clock[2]) begin
    captured_row2 <= clover_rdata;
  end

  always_ff @(posedge row_capture_clock[3]) begin
    captured_row3 <= clover_rdata[191:0];
  end

  always_ff @(posedge odd_capture_clock) begin
    captured_spinor <= odd_rdata[391:0];
  end

  // ----------------------------------------------------------------------
  // Active site operands
  // ----------------------------------------------------------------------

  logic                active_clock;
  logic [1151:0]       active_matrix;
  logic [383:0]        active_vector;
  logic signed [9:0]   active_exponent;
  logic signed [9:0]   captured_exponent;

  // e_psi + e_C, the exponent of every product of the site
  assign captured_exponent = 10'(signed'(captured_spinor[391:384]))
                           + 10'(signed'(captured_row1[199:192]));

  hxe_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (switch_site),
    .test_enable (scan_en),
    .gated_clk   (active_clock)
  );

  always_ff @(posedge active_clock) begin
    active_matrix   <= {captured_row3, captured_row2, captured_row1[191:0], captured_row0};
    active_vector   <= captured_spinor[383:0];
    active_exponent <= captured_exponent;
  end

  // ----------------------------------------------------------------------
  // Issue of the products
  // ----------------------------------------------------------------------

  // A new site starts only while both renormaliser stages are empty. The
  // previous site then reaches the renormaliser no later than the cycle
  // before the first product of the new site clears the accumulators.
  logic                   issuing;
  logic [GROUP_WIDTH-1:0] group;
  logic [2:0]             column;
  logic                   last_column;
  logic                   last_step;
  logic                   renorm_busy;

  assign last_column = column == 3'd5;
  assign last_step   = issuing && last_column && group == GROUP_WIDTH'(GROUPS - 1);
  assign switch_site = next_valid && !renorm_busy && (!issuing || last_step);

  always_ff @(posedge clk) begin
    if (reset) begin
      issuing <= 1'b0;
      group   <= '0;
      column  <= 3'd0;
    end else if (switch_site) begin
      issuing <= 1'b1;
      group   <= '0;
      column  <= 3'd0;
    end else if (issuing) begin
      if (last_step) begin
        issuing <= 1'b0;
        group   <= '0;
        column  <= 3'd0;
      end else if (last_column) begin
        group   <= group + 1'b1;
        column  <= 3'd0;
      end else begin
        column  <= column + 3'd1;
      end
    end
  end

  logic signed [9:0] finish_exponent;

  always_ff @(posedge clk) begin
    if (last_step) begin
      finish_exponent <= active_exponent;
    end
  end

  // ----------------------------------------------------------------------
  // Lanes
  // ----------------------------------------------------------------------

  logic [39:0] lane_sum_real [CLOVER_LANES];
  logic [39:0] lane_sum_imag [CLOVER_LANES];

  for (genvar k = 0; k < CLOVER_LANES; k++) begin : g_lane
    logic [15:0] candidate_matrix_real [GROUPS][6];
    logic [15:0] candidate_matrix_imag [GROUPS][6];
    logic [15:0] candidate_vector_real [GROUPS][6];
    logic [15:0] candidate_vector_imag [GROUPS][6];
    logic        candidate_conjugate   [GROUPS][6];

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      for (genvar j = 0; j < 6; j++) begin : g_column
        localparam int ROW    = k + CLOVER_LANES * g;
        localparam int VECTOR = 6 * row_block(ROW) + j;

        assign candidate_matrix_real[g][j] = active_matrix[16 * real_slot(ROW, j) +: 16];
        assign candidate_vector_real[g][j] = active_vector[32 * VECTOR +: 16];
        assign candidate_vector_imag[g][j] = active_vector[32 * VECTOR + 16 +: 16];
        assign candidate_conjugate[g][j]   = lower(ROW, j);

        if (diagonal(ROW, j)) begin : g_diagonal
          assign candidate_matrix_imag[g][j] = 16'd0;
        end else begin : g_off_diagonal
          assign candidate_matrix_imag[g][j] = active_matrix[16 * imag_slot(ROW, j) +: 16];
        end
      end
    end

    hxe_cmac u_lane (
      .clk         (clk),
      .reset       (reset),
      .valid       (issuing),
      .clear       (column == 3'd0),
      .conjugate   (candidate_conjugate[group][column]),
      .matrix_real (candidate_matrix_real[group][column]),
      .matrix_imag (candidate_matrix_imag[group][column]),
      .vector_real (candidate_vector_real[group][column]),
      .vector_imag (candidate_vector_imag[group][column]),
      .sum_real    (lane_sum_real[k]),
      .sum_imag    (lane_sum_imag[k])
    );
  end

  // ----------------------------------------------------------------------
  // Row sums
  // ----------------------------------------------------------------------

  // Row and site ends, delayed to the cycle in which the accumulators hold
  // the finished sums (operand, partial product, product, accumulate).
  logic [3:0] row_end_delay;
  logic [3:0] site_end_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      row_end_delay  <= 4'd0;
      site_end_delay <= 4'd0;
    end else begin
      row_end_delay  <= {row_end_delay[2:0], issuing && last_column};
      site_end_delay <= {site_end_delay[2:0], last_step};
    end
  end

  // Every group but the last shifts into the bank, and the last group is
  // taken from the accumulators.
  logic bank_shift;
  logic bank_clock;

  assign bank_shift = row_end_delay[3] && !site_end_delay[3];

  hxe_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (bank_shift),
    .test_enable (scan_en),
    .gated_clk   (bank_clock)
  );

  logic [79:0] bank [CLOVER_LANES][BANK_DEPTH];

  always_ff @(posedge bank_clock) begin
    for (int k = 0; k < CLOVER_LANES; k++) begin
      bank[k][0] <= {lane_sum_imag[k], lane_sum_real[k]};
      for (int i = 1; i < BANK_DEPTH; i++) begin
        bank[k][i] <= bank[k][i-1];
      end
    end
  end

  // group g of lane k is row k + CLOVER_LANES*g, components 2*row and 2*row + 1
  logic [24*40-1:0] site_sums;

  always_comb begin
    for (int k = 0; k < CLOVER_LANES; k++) begin
      for (int g = 0; g < GROUPS - 1; g++) begin
        site_sums[80 * (k + CLOVER_LANES * g) +: 80] = bank[k][GROUPS - 2 - g];
      end
      site_sums[80 * (k + CLOVER_LANES * (GROUPS - 1)) +: 80] = {lane_sum_imag[k], lane_sum_real[k]};
    end
  end

  // ----------------------------------------------------------------------
  // Renormalisation
  // ----------------------------------------------------------------------

  // The renormaliser loads only to take a site in or move it on, and its
  // second stage holds the site until the last beat has left.
  logic         site_waiting;
  logic         site_complete;
  logic         renorm_free;
  logic         renorm_advance;
  logic         transfer;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         beat_push;
  logic [1:0]   beat;
  logic [383:0] mantissas;
  logic [7:0]   exponent_out;

  assign site_complete  = site_end_delay[3] || site_waiting;
  assign renorm_free    = !stage2_valid;
  assign transfer       = site_complete && renorm_free;
  assign renorm_advance = transfer || (stage1_valid && renorm_free);
  assign renorm_busy    = stage1_valid || stage2_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      site_waiting <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      site_waiting <= site_complete && !transfer;
      if (renorm_free) begin
        stage1_valid <= transfer;
        stage2_valid <= stage1_valid;
      end else if (beat_push && beat == 2'd3) begin
        stage2_valid <= 1'b0;
      end
    end
  end

  hxe_renorm #(
    .COUNT     (24),
    .WIDTH     (40),
    .EXP_WIDTH (10)
  ) u_renorm (
    .clk          (clk),
    .advance      (renorm_advance),
    .values       (site_sums),
    .exponent     (finish_exponent),
    .mantissas    (mantissas),
    .exponent_out (exponent_out)
  );

  // ----------------------------------------------------------------------
  // Beats
  // ----------------------------------------------------------------------

  logic         skid_valid;
  logic [127:0] beat_data;

  assign beat_push = stage2_valid && !skid_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat <= 2'd0;
    end else if (beat_push) begin
      beat <= beat + 2'd1;
    end
  end

  always_comb begin
    case (beat)
      2'd0:    beat_data = mantissas[127:0];
      2'd1:    beat_data = mantissas[255:128];
      2'd2:    beat_data = mantissas[383:256];
      default: beat_data = {120'd0, exponent_out};
    endcase
  end

  // ----------------------------------------------------------------------
  // Output skid buffer
  // ----------------------------------------------------------------------

  // out_data is the head entry and skid_data the second entry. A beat is
  // pushed only while the second entry is free, so out_ready reaches flops
  // only.
  logic         out_pop;
  logic         head_load;
  logic         skid_load;
  logic         head_clock;
  logic         skid_clock;
  logic [127:0] skid_data;

  assign out_pop   = out_valid && out_ready;
  assign head_load = (beat_push && (!out_valid || out_pop)) || (out_pop && skid_valid);
  assign skid_load = beat_push && out_valid && !out_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_load) begin
        out_valid <= 1'b1;
      end else if (out_pop) begin
        out_valid <= 1'b0;
      end
      if (skid_load) begin
        skid_valid <= 1'b1;
      end else if (out_pop) begin
        skid_valid <= 1'b0;
      end
    end
  end

  hxe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  hxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clock) begin
    skid_data <= beat_data;
  end

endmodule
