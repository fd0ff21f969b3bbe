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
  input  logic         dma_pending,

  output logic         odd_ce,
  output logic [5:0]   odd_addr,
  input  logic         odd_gnt,
  // bits 511:392 of the spinor word are zero by format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] odd_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         site_taken,

  output logic         clover_ce,
  output logic [7:0]   clover_addr,
  input  logic [383:0] clover_rdata,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data
);

  localparam int GROUPS      = 12 / CLOVER_LANES;
  localparam int GROUP_WIDTH = $clog2(GROUPS);
  localparam int SUM_WIDTH   = 40;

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

  // A site's clover rows are read only once no accepted DMA write to the
  // clover bank is still on its way, so the site sees every such write.
  assign fetch_start = run && (sites_pending != 7'd0) && (!fetching || switch_site) && !dma_pending;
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

  assign site_taken = odd_ce && odd_gnt;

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
      odd_capture        <= site_taken;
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

  // A site starts only while no earlier site waits for or occupies the
  // output stages and the skid buffer is empty. The site that the lanes
  // finish then finds room for its three shifted beats (beat register and
  // both skid entries), so it leaves the row bank before the new site
  // writes its first rows there, whatever out_ready does.
  logic                   issuing;
  logic [GROUP_WIDTH-1:0] group;
  logic [2:0]             column;
  logic                   last_column;
  logic                   last_step;
  logic                   site_waiting;
  logic                   site_active;

  assign last_column = column == 3'd5;
  assign last_step   = issuing && last_column && group == GROUP_WIDTH'(GROUPS - 1);
  assign switch_site = next_valid && (!issuing || last_step) && !site_waiting && !site_active && !out_valid;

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

    // Group and column codes past the schedule select nothing, so every
    // code gives a known operand.
    logic        selected_conjugate;
    logic [15:0] selected_matrix_real;
    logic [15:0] selected_matrix_imag;
    logic [15:0] selected_vector_real;
    logic [15:0] selected_vector_imag;

    always_comb begin
      selected_conjugate   = 1'b0;
      selected_matrix_real = 16'd0;
      selected_matrix_imag = 16'd0;
      selected_vector_real = 16'd0;
      selected_vector_imag = 16'd0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int j = 0; j < 6; j++) begin
          if (group == GROUP_WIDTH'(g) && column == 3'(j)) begin
            selected_conjugate   = candidate_conjugate[g][j];
            selected_matrix_real = candidate_matrix_real[g][j];
            selected_matrix_imag = candidate_matrix_imag[g][j];
            selected_vector_real = candidate_vector_real[g][j];
            selected_vector_imag = candidate_vector_imag[g][j];
          end
        end
      end
    end

    hxe_cmac u_lane (
      .clk         (clk),
      .reset       (reset),
      .valid       (issuing),
      .clear       (column == 3'd0),
      .conjugate   (selected_conjugate),
      .matrix_real (selected_matrix_real),
      .matrix_imag (selected_matrix_imag),
      .vector_real (selected_vector_real),
      .vector_imag (selected_vector_imag),
      .sum_real    (lane_sum_real[k]),
      .sum_imag    (lane_sum_imag[k])
    );
  end

  // ----------------------------------------------------------------------
  // Row bank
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

  logic [GROUP_WIDTH-1:0] finish_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_group <= '0;
    end else if (site_end_delay[3]) begin
      finish_group <= '0;
    end else if (row_end_delay[3]) begin
      finish_group <= finish_group + 1'b1;
    end
  end

  // Row r = k + CLOVER_LANES*g holds components 2r (real) and 2r + 1
  // (imaginary) from lane k, written when group g ends.
  logic [24*SUM_WIDTH-1:0] site_sums;

  for (genvar g = 0; g < GROUPS; g++) begin : g_bank
    logic bank_write;
    logic bank_clock;

    assign bank_write = row_end_delay[3] && finish_group == GROUP_WIDTH'(g);

    hxe_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (bank_write),
      .test_enable (scan_en),
      .gated_clk   (bank_clock)
    );

    for (genvar k = 0; k < CLOVER_LANES; k++) begin : g_row
      localparam int ROW = k + CLOVER_LANES * g;

      logic [SUM_WIDTH-1:0] row_real;
      logic [SUM_WIDTH-1:0] row_imag;

      always_ff @(posedge bank_clock) begin
        row_real <= lane_sum_real[k][SUM_WIDTH-1:0];
        row_imag <= lane_sum_imag[k][SUM_WIDTH-1:0];
      end

      assign site_sums[SUM_WIDTH * (2 * ROW)     +: SUM_WIDTH] = row_real;
      assign site_sums[SUM_WIDTH * (2 * ROW + 1) +: SUM_WIDTH] = row_imag;
    end
  end

  // ----------------------------------------------------------------------
  // Output control
  // ----------------------------------------------------------------------

  // A finished site waits in the bank until the output stages are free.
  // The width stage then takes the whole site in one cycle, the shift
  // stage takes one beat of eight components per cycle, and beat 3 is
  // the exponent straight from the width stage.
  logic         transfer;
  logic [2:0]   shift_select;
  logic         shift_advance;
  logic         mantissa_valid;
  logic         beat_push;
  logic [1:0]   beat;
  logic         skid_valid;

  assign transfer      = site_waiting && !site_active;
  assign shift_advance = (shift_select != 3'd0) && (!mantissa_valid || beat_push);
  assign beat_push     = !skid_valid && (mantissa_valid || (site_active && beat == 2'd3));

  always_ff @(posedge clk) begin
    if (reset) begin
      site_waiting   <= 1'b0;
      site_active    <= 1'b0;
      shift_select   <= 3'd0;
      mantissa_valid <= 1'b0;
      beat           <= 2'd0;
    end else begin
      if (site_end_delay[3]) begin
        site_waiting <= 1'b1;
      end else if (transfer) begin
        site_waiting <= 1'b0;
      end

      if (transfer) begin
        site_active <= 1'b1;
      end else if (beat_push && beat == 2'd3) begin
        site_active <= 1'b0;
      end

      if (transfer) begin
        shift_select <= 3'b001;
      end else if (shift_advance) begin
        shift_select <= {shift_select[1:0], 1'b0};
      end

      if (shift_advance) begin
        mantissa_valid <= 1'b1;
      end else if (beat_push) begin
        mantissa_valid <= 1'b0;
      end

      if (beat_push) begin
        beat <= beat + 2'd1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Width stage
  // ----------------------------------------------------------------------

  logic [8*6-1:0] beat_shift;
  logic [7:0]     beat_clear;
  logic [7:0]     beat_saturate;
  logic [7:0]     exponent_out;

  hxe_renorm_width #(
    .COUNT       (24),
    .WIDTH       (SUM_WIDTH),
    .EXP_WIDTH   (10),
    .COPIES      (8),
    .SHIFT_WIDTH (6)
  ) u_width (
    .clk          (clk),
    .advance      (transfer),
    .values       (site_sums),
    .exponent     (finish_exponent),
    .shift        (beat_shift),
    .clear        (beat_clear),
    .saturate     (beat_saturate),
    .exponent_out (exponent_out)
  );

  // ----------------------------------------------------------------------
  // Shift stage
  // ----------------------------------------------------------------------

  // beat b is components 8b to 8b + 7, rows 4b to 4b + 3
  logic [8*SUM_WIDTH-1:0] beat_sums;
  logic [127:0]           mantissas;

  always_comb begin
    beat_sums = '0;
    for (int b = 0; b < 3; b++) begin
      beat_sums = beat_sums | ({(8*SUM_WIDTH){shift_select[b]}} & site_sums[8*SUM_WIDTH*b +: 8*SUM_WIDTH]);
    end
  end

  hxe_renorm_shift #(
    .COUNT       (8),
    .WIDTH       (SUM_WIDTH),
    .SHIFT_WIDTH (6)
  ) u_shift (
    .clk       (clk),
    .advance   (shift_advance),
    .values    (beat_sums),
    .shift     (beat_shift),
    .clear     (beat_clear),
    .saturate  (beat_saturate),
    .mantissas (mantissas)
  );

  logic [127:0] beat_data;

  assign beat_data = (beat == 2'd3) ? {120'd0, exponent_out} : mantissas;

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
