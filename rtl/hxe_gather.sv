// ----------------------------------------------------------------------
// hxe_gather.sv
// Face gather: site walk, spin projection, egress
// ----------------------------------------------------------------------

module hxe_gather (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,

  input  logic         send_valid,
  output logic         send_ready,

  output logic         tx_valid,
  input  logic         tx_ready,
  output logic [255:0] tx_data,

  output logic         even_ce,
  output logic [5:0]   even_addr,
  // bits 511:392 of the spinor word are zero by format
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [511:0] even_rdata,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic         busy,
  output logic         tx_parity
);

  localparam int LAST_SLOT   = 159;
  localparam int ENTRY_WIDTH = 208;

  // ----------------------------------------------------------------------
  // Send control
  // ----------------------------------------------------------------------

  logic accept;
  logic walking;
  logic last_read;
  logic walking_next;
  logic busy_next;
  logic pop;
  logic last_pop;
  logic egress_drained;

  assign accept       = send_valid & send_ready;
  assign walking_next = accept | (walking & ~last_read);
  assign busy_next    = accept | (busy & ~last_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      send_ready <= 1'b0;
      busy       <= 1'b0;
      walking    <= 1'b0;
      even_ce    <= 1'b0;
      tx_parity  <= 1'b0;
    end else begin
      send_ready <= run & ~busy_next;
      busy       <= busy_next;
      walking    <= walking_next;
      even_ce    <= walking_next & egress_drained;
      if (last_pop) begin
        tx_parity <= ~tx_parity;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Face-site walker
  // ----------------------------------------------------------------------

  // These four registers are the whole one-cycle loop and carry one clock
  // offset together. Only even_ce and reset enter from outside, each straight
  // from its flop.
  logic [5:0] walker_address;
  logic       walker_parity;
  logic [2:0] walker_face;
  logic [7:0] walker_count;

  logic       face_end;
  logic       row_end;
  logic [5:0] stride;
  logic [5:0] next_face_address;

  assign even_addr = walker_address;
  assign last_read = even_ce & (walker_count == 8'(LAST_SLOT));
  assign row_end   = walker_count[2:0] == 3'd7;

  // faces 6 and 7 hold 32 slots, the others 16
  assign face_end = (walker_face[2:1] == 2'd3) ? (walker_count[4:0] == 5'd31)
                                              : (walker_count[3:0] == 4'd15);

  // Parity is the low bit of the first folded coordinate of the site sent
  // (y on the x faces, x on the others). It changes with every pair of
  // slots except where the row wraps into the next t, and only the x faces
  // need it.
  always_comb begin
    if (walker_face[2:1] == 2'd3) begin
      stride = 6'd1;
    end else if (!walker_count[0]) begin
      stride = (walker_face[2:1] == 2'd0) ? 6'd4 : 6'd1;
    end else begin
      case (walker_face[2:1])
        2'd0:    stride = row_end ? 6'd4 : (walker_parity ? 6'd2 : 6'd6);
        2'd1:    stride = 6'd7;
        default: stride = row_end ? 6'd25 : 6'd1;
      endcase
    end
  end

  // first site of the following face
  always_comb begin
    case (walker_face)
      3'd0:    next_face_address = 6'd0;
      3'd1:    next_face_address = 6'd6;
      3'd2:    next_face_address = 6'd0;
      3'd3:    next_face_address = 6'd24;
      3'd4:    next_face_address = 6'd0;
      3'd5:    next_face_address = 6'd32;
      3'd6:    next_face_address = 6'd0;
      default: next_face_address = 6'd3;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walker_address <= 6'd3;
      walker_parity  <= 1'b1;
      walker_face    <= 3'd0;
      walker_count   <= 8'd0;
    end else if (even_ce) begin
      if (face_end) begin
        walker_address <= next_face_address;
        walker_parity  <= walker_face[0];
        walker_face    <= walker_face + 3'd1;
      end else begin
        walker_address <= walker_address + stride;
        walker_parity  <= walker_parity ^ (walker_count[0] & ~row_end);
      end
      walker_count <= (walker_count == 8'(LAST_SLOT)) ? 8'd0 : walker_count + 8'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Read tags
  // ----------------------------------------------------------------------

  logic       read_pending;
  logic [7:0] pending_slot;
  logic [7:0] pending_control;

  logic [1:0] axis;
  logic       negative_sigma;
  logic [7:0] control;

  assign axis           = walker_face[2:1];
  assign negative_sigma = walker_face[0];

  // Projection controls per output spin: partner spin 3 (else 2), real and
  // imaginary parts swapped (a = +-i), and negation of each part.
  always_comb begin
    case (axis)
      // x: a0 = i on spin 3, a1 = i on spin 2
      2'd0:    control = {1'b1, 1'b1, ~negative_sigma, negative_sigma,
                          1'b0, 1'b1, ~negative_sigma, negative_sigma};
      // y: a0 = -1 on spin 3, a1 = 1 on spin 2
      2'd1:    control = {1'b1, 1'b0, ~negative_sigma, ~negative_sigma,
                          1'b0, 1'b0, negative_sigma, negative_sigma};
      // z: a0 = i on spin 2, a1 = -i on spin 3
      2'd2:    control = {1'b0, 1'b1, ~negative_sigma, negative_sigma,
                          1'b1, 1'b1, negative_sigma, ~negative_sigma};
      // t: a0 = 1 on spin 2, a1 = 1 on spin 3
      default: control = {1'b0, 1'b0, negative_sigma, negative_sigma,
                          1'b1, 1'b0, negative_sigma, negative_sigma};
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= even_ce;
    end
  end

  always_ff @(posedge clk) begin
    if (even_ce) begin
      pending_slot    <= walker_count;
      pending_control <= control;
    end
  end

  // ----------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------

  // The macro output goes straight into this register, clocked only in the
  // cycle after a read.
  logic         read_clock;
  logic [391:0] read_word;

  hxe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_pending),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_word <= even_rdata[391:0];
  end

  // ----------------------------------------------------------------------
  // Pipeline advance
  // ----------------------------------------------------------------------

  // The read stage and both renormaliser stages move together whenever the
  // egress buffer has a free entry.
  logic       advance;
  logic       read_valid;
  logic [7:0] read_slot;
  logic [7:0] read_control;
  logic       stage1_valid;
  logic [7:0] stage1_slot;
  logic       stage2_valid;
  logic [7:0] stage2_slot;
  logic       main_valid;
  logic       spare0_valid;
  logic       spare1_valid;

  assign advance = ~spare1_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid   <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      read_valid   <= read_pending;
      stage1_valid <= read_valid;
      stage2_valid <= stage1_valid;
    end else begin
      read_valid   <= read_valid | read_pending;
    end
  end

  // a read never lands on a held, occupied read stage
  read_stage_free : assert property (@(posedge clk) disable iff (reset !== 1'b0)
    !(read_pending && read_valid && !advance));

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_slot    <= pending_slot;
      read_control <= pending_control;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_slot <= read_slot;
      stage2_slot <= stage1_slot;
    end
  end

  // ----------------------------------------------------------------------
  // Spin projection
  // ----------------------------------------------------------------------

  logic [12*17-1:0] projected;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int c = 0; c < 3; c++) begin
        logic               partner_three;
        logic               swap;
        logic               negate_real;
        logic               negate_imag;
        int                 partner;
        logic signed [16:0] own_real;
        logic signed [16:0] own_imag;
        logic signed [16:0] partner_real;
        logic signed [16:0] partner_imag;
        logic signed [16:0] operand_real;
        logic signed [16:0] operand_imag;
        {partner_three, swap, negate_real, negate_imag} = read_control[4*(1-s) +: 4];
        partner      = partner_three ? 3 : 2;
        own_real     = 17'(signed'(read_word[16*(6*s + 2*c)     +: 16]));
        own_imag     = 17'(signed'(read_word[16*(6*s + 2*c + 1) +: 16]));
        partner_real = 17'(signed'(read_word[16*(6*partner + 2*c)     +: 16]));
        partner_imag = 17'(signed'(read_word[16*(6*partner + 2*c + 1) +: 16]));
        operand_real = swap ? partner_imag : partner_real;
        operand_imag = swap ? partner_real : partner_imag;
        projected[17*(6*s + 2*c)     +: 17] = own_real + (operand_real ^ {17{negate_real}}) + 17'(negate_real);
        projected[17*(6*s + 2*c + 1) +: 17] = own_imag + (operand_imag ^ {17{negate_imag}}) + 17'(negate_imag);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Renormalisation
  // ----------------------------------------------------------------------

  logic [191:0] mantissas;
  logic [7:0]   exponent;

  hxe_renorm #(
    .COUNT     (12),
    .WIDTH     (17),
    .EXP_WIDTH (8)
  ) u_renorm (
    .clk          (clk),
    .advance      (advance),
    .values       (projected),
    .exponent     (read_word[391:384]),
    .mantissas    (mantissas),
    .exponent_out (exponent)
  );

  // ----------------------------------------------------------------------
  // Egress buffer
  // ----------------------------------------------------------------------

  // Three entries, with the head driving the port. A read is issued only
  // when the buffer is empty after this cycle's pop. The buffer then holds
  // at most two entries when the data reaches the read stage, so the stages
  // still advance and the read stage is free to take it.
  logic                   push;
  logic [ENTRY_WIDTH-1:0] entry_in;
  logic [ENTRY_WIDTH-1:0] main_entry;
  logic [ENTRY_WIDTH-1:0] spare0_entry;
  logic [ENTRY_WIDTH-1:0] spare1_entry;
  logic                   main_clock;
  logic                   spare0_clock;
  logic                   spare1_clock;
  logic                   main_kept;
  logic [1:0]             held;
  logic [2:0]             filled;

  assign push           = advance & stage2_valid;
  assign pop            = main_valid & tx_ready;
  assign last_pop       = pop & (main_entry[207:200] == 8'(LAST_SLOT));
  assign egress_drained = ~main_valid | (~spare0_valid & tx_ready);
  assign entry_in       = {stage2_slot, exponent, mantissas};

  // entries kept after the pop, then the push
  assign main_kept = main_valid & ~pop;
  assign held      = 2'(main_kept) + 2'(spare0_valid) + 2'(spare1_valid);
  assign filled    = 3'(held) + 3'(push);

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid   <= 1'b0;
      spare0_valid <= 1'b0;
      spare1_valid <= 1'b0;
    end else begin
      main_valid   <= filled >= 3'd1;
      spare0_valid <= filled >= 3'd2;
      spare1_valid <= filled >= 3'd3;
    end
  end

  hxe_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (pop | (push & ~main_valid)),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  hxe_clock_gate u_spare0_gate (
    .clk         (clk),
    .enable      (pop | (push & ~spare0_valid)),
    .test_enable (scan_en),
    .gated_clk   (spare0_clock)
  );

  hxe_clock_gate u_spare1_gate (
    .clk         (clk),
    .enable      (push & ~spare1_valid),
    .test_enable (scan_en),
    .gated_clk   (spare1_clock)
  );

  always_ff @(posedge main_clock) begin
    main_entry <= spare0_valid ? spare0_entry : entry_in;
  end

  always_ff @(posedge spare0_clock) begin
    spare0_entry <= spare1_valid ? spare1_entry : entry_in;
  end

  always_ff @(posedge spare1_clock) begin
    spare1_entry <= entry_in;
  end

  assign tx_valid = main_valid;
  assign tx_data  = {47'd0, tx_parity, main_entry};

endmodule
