// ----------------------------------------------------------------------
// hxe_merge.sv
// Halo term reconstruction and hop-sum merge
// ----------------------------------------------------------------------

module hxe_merge (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,
  input  logic         hop_sum_valid,
  output logic         hop_sum_ready,
  input  logic [127:0] hop_sum_data,
  input  logic [7:0]   boundary_sign,
  input  logic [159:0] slot_full,
  output logic         halo_ce,
  output logic [7:0]   halo_addr,
  input  logic         halo_gnt,
  // flit bits above the exponent are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [255:0] halo_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         consume_valid,
  output logic [7:0]   consume_slot,
  output logic         exchange_done,
  output logic         odd_we,
  output logic [5:0]   odd_addr,
  output logic [511:0] odd_wdata,
  output logic         site_done,
  input  logic         site_taken
);

  // ======================================================================
  // Site geometry
  // ======================================================================

  // Terms of a site are read in axis order x, y, z, t. The t term exists
  // for every site and is always the last one.

  // x = {site[0], x0} with x0 set by the odd parity
  function automatic logic on_face(input logic [5:0] site, input logic [1:0] axis);
    case (axis)
      2'd0:    return site[0] == ~(site[1] ^ site[3] ^ site[5]);
      2'd1:    return site[2] == site[1];
      2'd2:    return site[4] == site[3];
      default: return 1'b1;
    endcase
  endfunction

  function automatic logic [1:0] first_axis(input logic [5:0] site, input logic [1:0] from);
    if (from == 2'd0 && on_face(site, 2'd0)) begin
      return 2'd0;
    end
    if (from <= 2'd1 && on_face(site, 2'd1)) begin
      return 2'd1;
    end
    if (from <= 2'd2 && on_face(site, 2'd2)) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // bit 4 of an x, y or z slot and bit 7 of a t slot is b
  function automatic logic [7:0] slot_of(input logic [5:0] site, input logic [1:0] axis);
    case (axis)
      2'd0:    return {3'b000, site[0], site[5], site[4:3], site[2]};
      2'd1:    return {3'b001, site[2], site[5], site[4:3], site[0]};
      2'd2:    return {3'b010, site[4], site[5], site[2:1], site[0]};
      default: return 8'd96 + {2'b00, site};
    endcase
  endfunction

  // Spins 2 and 3 of a term are c*h[half] with sigma = +1. The code of c
  // is {swap real and imaginary, negate real, negate imaginary}.
  function automatic int source_half(input int axis, input int spin);
    if (spin == 2) begin
      return (axis <= 1) ? 1 : 0;
    end
    return (axis <= 1) ? 0 : 1;
  endfunction

  function automatic logic [2:0] coefficient(input int axis, input int spin);
    case (axis)
      0:       return 3'b101;
      1:       return (spin == 2) ? 3'b000 : 3'b011;
      2:       return (spin == 2) ? 3'b101 : 3'b110;
      default: return 3'b000;
    endcase
  endfunction

  // ======================================================================
  // Hop-sum skid buffer
  // ======================================================================

  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic         skid_ready;
  logic         skid_write;
  logic         skid_read;
  logic         skid_push;
  logic         skid_pop;
  logic [1:0]   skid_first;
  logic [127:0] skid_entry [2];
  logic [127:0] skid_head;
  logic [7:0]   port_beat;
  logic [7:0]   port_sign;
  logic         assembly_accept;

  assign skid_push       = hop_sum_valid & skid_ready;
  assign skid_pop        = assembly_accept;
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_ready <= 1'b0;
      skid_write <= 1'b0;
      skid_read  <= 1'b0;
      skid_first <= 2'b00;
      port_beat  <= 8'd0;
      port_sign  <= 8'd0;
    end else begin
      skid_count <= skid_count_next;
      skid_ready <= run & (skid_count_next != 2'd2);
      skid_write <= skid_write ^ skid_push;
      skid_read  <= skid_read ^ skid_pop;
      if (skid_push) begin
        port_beat              <= port_beat + 8'd1;
        skid_first[skid_write] <= port_beat == 8'd0;
      end
      // BOUNDARY_SIGN is taken as the first beat of an exchange is accepted
      if (skid_push && port_beat == 8'd0) begin
        port_sign <= boundary_sign;
      end
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_skid
    logic         entry_clock;
    logic [127:0] entry;

    hxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push & (skid_write == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= hop_sum_data;
    end

    assign skid_entry[e] = entry;
  end

  assign hop_sum_ready = skid_ready;
  assign skid_head     = skid_entry[skid_read];

  // ======================================================================
  // Local sum assembly
  // ======================================================================

  logic [1:0]   assembly_beat;
  logic         assembly_full;
  logic [7:0]   exchange_sign;
  logic [7:0]   local_exponent;
  logic [383:0] local_sum;
  logic         site_start;

  // beat 0 of the next site may enter as the held site starts
  assign assembly_accept = (skid_count != 2'd0) & (~assembly_full | site_start);

  always_ff @(posedge clk) begin
    if (reset) begin
      assembly_beat <= 2'd0;
      assembly_full <= 1'b0;
      exchange_sign <= 8'd0;
    end else begin
      if (assembly_accept) begin
        assembly_beat <= assembly_beat + 2'd1;
      end
      if (assembly_accept && skid_first[skid_read]) begin
        exchange_sign <= port_sign;
      end
      assembly_full <= (assembly_accept & (assembly_beat == 2'd3)) | (assembly_full & ~site_start);
    end
  end

  always_ff @(posedge clk) begin
    if (assembly_accept && assembly_beat == 2'd3) begin
      local_exponent <= skid_head[7:0];
    end
  end

  for (genvar b = 0; b < 3; b++) begin : g_beat
    logic         beat_clock;
    logic [127:0] beat;

    hxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (assembly_accept & (assembly_beat == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      beat <= skid_head;
    end

    assign local_sum[128*b +: 128] = beat;
  end

  // ======================================================================
  // Slot sequence
  // ======================================================================

  logic [5:0]   candidate_site;
  logic [1:0]   candidate_axis;
  logic [7:0]   candidate_slot;
  logic         candidate_first;
  logic         sequence_record;
  logic [5:0]   next_site;
  logic [1:0]   next_axis;
  logic [255:0] slot_full_wide;
  logic [1:0]   record_busy;
  logic         issue;
  logic [1:0]   request_axis;
  logic         request_upper;
  logic         request_record;

  always_comb begin
    if (candidate_axis == 2'd3) begin
      next_site = candidate_site + 6'd1;
      next_axis = first_axis(next_site, 2'd0);
    end else begin
      next_site = candidate_site;
      next_axis = first_axis(candidate_site, candidate_axis + 2'd1);
    end
  end

  assign slot_full_wide = {96'd0, slot_full};

  // A site's first read claims its term record. A read never waits for the
  // record once claimed, because its data lands at least three cycles later.
  assign issue = run
               & (~halo_ce | halo_gnt)
               & slot_full_wide[candidate_slot]
               & (~candidate_first | ~record_busy[sequence_record]);

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_site  <= 6'd0;
      candidate_axis  <= first_axis(6'd0, 2'd0);
      candidate_slot  <= slot_of(6'd0, first_axis(6'd0, 2'd0));
      candidate_first <= 1'b1;
      sequence_record <= 1'b0;
      halo_ce         <= 1'b0;
      halo_addr       <= 8'd0;
      request_axis    <= 2'd0;
      request_upper   <= 1'b0;
      request_record  <= 1'b0;
    end else if (issue) begin
      candidate_site  <= next_site;
      candidate_axis  <= next_axis;
      candidate_slot  <= slot_of(next_site, next_axis);
      candidate_first <= candidate_axis == 2'd3;
      if (candidate_axis == 2'd3) begin
        sequence_record <= ~sequence_record;
      end
      halo_ce         <= 1'b1;
      halo_addr       <= candidate_slot;
      request_axis    <= candidate_axis;
      request_upper   <= (candidate_axis == 2'd3) ? candidate_slot[7] : candidate_slot[4];
      request_record  <= sequence_record;
    end else if (halo_gnt) begin
      halo_ce <= 1'b0;
    end
  end

  // ======================================================================
  // Halo read and capture
  // ======================================================================

  logic         read_valid;
  logic [1:0]   read_axis;
  logic         read_upper;
  logic         read_record;
  logic         exchange_last;
  logic         capture_clock;
  logic [199:0] capture;
  logic         capture_valid;
  logic [1:0]   capture_axis;
  logic         capture_upper;
  logic         capture_record;

  assign consume_valid = halo_ce & halo_gnt;
  assign consume_slot  = halo_addr;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      capture_valid <= 1'b0;
      exchange_last <= 1'b0;
    end else begin
      read_valid    <= consume_valid;
      capture_valid <= read_valid;
      // slot 159 is the last slot of site 63, so its read is the 160th
      exchange_last <= consume_valid & (halo_addr == 8'd159);
    end
  end

  always_ff @(posedge clk) begin
    read_axis      <= request_axis;
    read_upper     <= request_upper;
    read_record    <= request_record;
    capture_axis   <= read_axis;
    capture_upper  <= read_upper;
    capture_record <= read_record;
  end

  assign exchange_done = exchange_last;

  hxe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture <= halo_rdata[199:0];
  end

  // ======================================================================
  // Halo term records
  // ======================================================================

  logic [199:0]      record_term [2][4];
  logic [3:0]        record_present [2];
  logic [3:0]        record_upper [2];
  logic [1:0]        record_full;
  logic [7:0]        record_largest [2];
  logic signed [7:0] capture_exponent;
  logic              start_record;

  assign capture_exponent = capture[199:192];

  function automatic logic greater(input logic signed [7:0] a, input logic signed [7:0] b);
    return a > b;
  endfunction

  // Claim, fill and start of one record never meet in a cycle: a record is
  // claimed only when free and started only when full.
  for (genvar r = 0; r < 2; r++) begin : g_record
    logic       claim;
    logic       fill;
    logic       emptied;
    logic       busy;
    logic       full;
    logic [3:0] present;
    logic [3:0] upper;
    logic [7:0] largest_exponent;

    assign claim   = issue & candidate_first & (sequence_record == 1'(r));
    assign fill    = capture_valid & (capture_record == 1'(r));
    assign emptied = site_start & (start_record == 1'(r));

    always_ff @(posedge clk) begin
      if (reset || emptied) begin
        busy             <= 1'b0;
        full             <= 1'b0;
        present          <= 4'b0000;
        largest_exponent <= 8'h80;
      end else begin
        if (claim) begin
          busy <= 1'b1;
        end
        if (fill) begin
          present[capture_axis] <= 1'b1;
          if (greater(capture_exponent, largest_exponent)) begin
            largest_exponent <= capture_exponent;
          end
          if (capture_axis == 2'd3) begin
            full <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill) begin
        upper[capture_axis] <= capture_upper;
      end
    end

    for (genvar k = 0; k < 4; k++) begin : g_term
      logic         term_clock;
      logic [199:0] term;

      hxe_clock_gate u_gate (
        .clk         (clk),
        .enable      (fill & (capture_axis == 2'(k))),
        .test_enable (scan_en),
        .gated_clk   (term_clock)
      );

      always_ff @(posedge term_clock) begin
        term <= capture;
      end

      assign record_term[r][k] = term;
    end

    assign record_busy[r]    = busy;
    assign record_full[r]    = full;
    assign record_present[r] = present;
    assign record_upper[r]   = upper;
    assign record_largest[r] = largest_exponent;
  end

  // ======================================================================
  // Site start
  // ======================================================================

  logic                   spin_active;
  logic [1:0]             spin_phase;
  logic signed [7:0]      halo_largest;
  logic [3:0]             start_upper;
  logic signed [7:0]      local_signed;
  logic signed [7:0]      largest;
  logic                   hold_clock;
  logic [23:0][15:0]      hold_local;
  logic [3:0][11:0][15:0] hold_halo;
  logic [4:0]             hold_drop_local;
  logic [3:0][4:0]        hold_drop_halo;
  logic [3:0]             hold_present;
  logic [3:0]             hold_upper;
  logic [3:0]             hold_negate;
  logic signed [9:0]      hold_exponent;
  logic [6:0]             outstanding_sites;

  // The next site takes four cycles to assemble after a start, so the spin
  // stage has always reached its last phase when a site is ready.
  assign site_start = assembly_full & record_full[start_record] & ~outstanding_sites[6];

  // A site is counted at its start, since nothing after the start stalls.
  // Holding the count below 64 keeps the odd write of site s until the
  // clover engine has read site s of the previous application.
  always_ff @(posedge clk) begin
    if (reset) begin
      start_record      <= 1'b0;
      outstanding_sites <= 7'd0;
    end else begin
      if (site_start) begin
        start_record <= ~start_record;
      end
      if (site_start && !site_taken) begin
        outstanding_sites <= outstanding_sites + 7'd1;
      end else if (!site_start && site_taken) begin
        outstanding_sites <= outstanding_sites - 7'd1;
      end
    end
  end

  // E is the largest exponent of the site, the drops E - e saturate at 31
  function automatic logic [4:0] drop_of(input logic [7:0] top, input logic [7:0] exponent);
    logic [7:0] difference;
    difference = top - exponent;
    return (difference[7:5] != 3'd0) ? 5'd31 : difference[4:0];
  endfunction

  assign halo_largest = record_largest[start_record];
  assign start_upper  = record_upper[start_record];
  assign local_signed = local_exponent;
  assign largest      = (local_signed > halo_largest) ? local_signed : halo_largest;

  hxe_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (site_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_local <= local_sum;
    for (int k = 0; k < 4; k++) begin
      hold_halo[k] <= record_term[start_record][k][191:0];
    end
  end

  always_ff @(posedge clk) begin
    if (site_start) begin
      hold_drop_local <= drop_of(largest, local_exponent);
      for (int k = 0; k < 4; k++) begin
        hold_drop_halo[k] <= drop_of(largest, record_term[start_record][k][199:192]);
        hold_negate[k]    <= exchange_sign[{2'(k), start_upper[k]}];
      end
      hold_present  <= record_present[start_record];
      hold_upper    <= start_upper;
      hold_exponent <= 10'(largest) - 10'sd3;
    end
  end

  // ======================================================================
  // Spin alignment
  // ======================================================================

  // Each site takes four cycles, one spin per cycle: six components of the
  // local sum and of every halo term, shifted to E with three guard bits.

  logic [5:0][19:0]      local_aligned;
  logic [3:0][5:0][19:0] halo_aligned;
  logic                  shift_clock;
  logic [5:0][19:0]      shift_local;
  logic [3:0][5:0][19:0] shift_halo;
  logic                  shift_valid;
  logic                  shift_last;
  logic signed [9:0]     shift_exponent;

  always_ff @(posedge clk) begin
    if (reset) begin
      spin_active <= 1'b0;
      spin_phase  <= 2'd0;
    end else if (site_start) begin
      spin_active <= 1'b1;
      spin_phase  <= 2'd0;
    end else if (spin_active) begin
      spin_active <= spin_phase != 2'd3;
      spin_phase  <= spin_phase + 2'd1;
    end
  end

  for (genvar i = 0; i < 6; i++) begin : g_local_spin
    logic [15:0]        component;
    logic signed [19:0] scaled;

    always_comb begin
      case (spin_phase)
        2'd0:    component = hold_local[i];
        2'd1:    component = hold_local[6 + i];
        2'd2:    component = hold_local[12 + i];
        default: component = hold_local[18 + i];
      endcase
    end

    assign scaled           = {component[15], component, 3'b000};
    assign local_aligned[i] = scaled >>> hold_drop_local;
  end

  for (genvar k = 0; k < 4; k++) begin : g_halo_spin
    for (genvar i = 0; i < 6; i++) begin : g_component
      localparam int         PART    = i % 2;
      localparam logic [2:0] SPIN2   = coefficient(k, 2);
      localparam logic [2:0] SPIN3   = coefficient(k, 3);
      localparam int         SOURCE2 = 6 * source_half(k, 2) + (i - PART) + (PART ^ int'(SPIN2[2]));
      localparam int         SOURCE3 = 6 * source_half(k, 3) + (i - PART) + (PART ^ int'(SPIN3[2]));
      localparam logic       NEGATE2 = (PART == 1) ? SPIN2[0] : SPIN2[1];
      localparam logic       NEGATE3 = (PART == 1) ? SPIN3[0] : SPIN3[1];

      logic [15:0]        component;
      logic               negate;
      logic signed [16:0] value;
      logic signed [19:0] scaled;
      logic signed [19:0] shifted;

      // sigma = -1 on the upper face only changes spins 2 and 3
      always_comb begin
        case (spin_phase)
          2'd0: begin
            component = hold_halo[k][i];
            negate    = hold_negate[k];
          end
          2'd1: begin
            component = hold_halo[k][6 + i];
            negate    = hold_negate[k];
          end
          2'd2: begin
            component = hold_halo[k][SOURCE2];
            negate    = hold_negate[k] ^ hold_upper[k] ^ NEGATE2;
          end
          default: begin
            component = hold_halo[k][SOURCE3];
            negate    = hold_negate[k] ^ hold_upper[k] ^ NEGATE3;
          end
        endcase
      end

      assign value              = negate ? -{component[15], component} : {component[15], component};
      assign scaled             = {value, 3'b000};
      assign shifted            = scaled >>> hold_drop_halo[k];
      assign halo_aligned[k][i] = hold_present[k] ? shifted : 20'sd0;
    end
  end

  hxe_clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (spin_active),
    .test_enable (scan_en),
    .gated_clk   (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift_local <= local_aligned;
    shift_halo  <= halo_aligned;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      shift_valid <= 1'b0;
      shift_last  <= 1'b0;
    end else begin
      shift_valid <= spin_active;
      shift_last  <= spin_active & (spin_phase == 2'd3);
    end
  end

  // the exponent stays until the width stage has taken it
  always_ff @(posedge clk) begin
    if (spin_active && spin_phase == 2'd3) begin
      shift_exponent <= hold_exponent;
    end
  end

  // ======================================================================
  // Spin sums
  // ======================================================================

  // The sums pass down a chain of five spin registers. When spin 3 of a
  // site enters, the first four hold the whole site for the width stage,
  // and each spin reaches the last one in the cycle the shift stage takes
  // it, so neither stage needs a select.

  logic [5:0][21:0]       spin_sum;
  logic                   chain_clock;
  logic [4:0][5:0][21:0]  sum_chain;
  logic                   sum_valid;
  logic                   normalise_active;
  logic [1:0]             normalise_phase;

  function automatic logic [21:0] widen(input logic [19:0] value);
    return {{2{value[19]}}, value};
  endfunction

  for (genvar i = 0; i < 6; i++) begin : g_sum
    assign spin_sum[i] = widen(shift_local[i])
                       + widen(shift_halo[0][i])
                       + widen(shift_halo[1][i])
                       + widen(shift_halo[2][i])
                       + widen(shift_halo[3][i]);
  end

  // A site moves the chain on every cycle from its first sum to its last
  // shift, so its spins keep their places whatever the next site does.
  hxe_clock_gate u_chain_gate (
    .clk         (clk),
    .enable      (shift_valid | sum_valid | normalise_active),
    .test_enable (scan_en),
    .gated_clk   (chain_clock)
  );

  always_ff @(posedge chain_clock) begin
    sum_chain[0] <= spin_sum;
    for (int k = 1; k < 5; k++) begin
      sum_chain[k] <= sum_chain[k - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid        <= 1'b0;
      normalise_active <= 1'b0;
      normalise_phase  <= 2'd0;
    end else begin
      sum_valid <= shift_last;
      if (sum_valid) begin
        normalise_active <= 1'b1;
        normalise_phase  <= 2'd0;
      end else if (normalise_active) begin
        normalise_active <= normalise_phase != 2'd3;
        normalise_phase  <= normalise_phase + 2'd1;
      end
    end
  end

  // ======================================================================
  // Renormalisation
  // ======================================================================

  logic [5:0][4:0] normalise_shift;
  logic [5:0]      normalise_clear;
  logic [5:0]      normalise_saturate;
  logic [7:0]      normalise_exponent;
  logic [95:0]     mantissas;

  // chain registers 3 down to 0 hold spins 0 to 3
  hxe_renorm_width #(
    .COUNT     (24),
    .WIDTH     (22),
    .EXP_WIDTH (10),
    .COPIES    (6)
  ) u_width (
    .clk          (clk),
    .advance      (sum_valid),
    .values       ({sum_chain[0], sum_chain[1], sum_chain[2], sum_chain[3]}),
    .exponent     (shift_exponent),
    .shift        (normalise_shift),
    .clear        (normalise_clear),
    .saturate     (normalise_saturate),
    .exponent_out (normalise_exponent)
  );

  hxe_renorm_shift #(
    .COUNT (6),
    .WIDTH (22)
  ) u_shift (
    .clk       (clk),
    .advance   (normalise_active),
    .values    (sum_chain[4]),
    .shift     (normalise_shift),
    .clear     (normalise_clear),
    .saturate  (normalise_saturate),
    .mantissas (mantissas)
  );

  // ======================================================================
  // Odd write
  // ======================================================================

  // Spins 0 to 2 wait in their own registers for spin 3, which is written
  // straight from the shift stage.

  logic [2:0][95:0] held_mantissas;
  logic [7:0]       write_exponent;
  logic             write_valid;
  logic [5:0]       write_site;

  for (genvar s = 0; s < 3; s++) begin : g_held
    logic        held_clock;
    logic [95:0] held;

    hxe_clock_gate u_gate (
      .clk         (clk),
      .enable      (normalise_active & (normalise_phase == 2'(s + 1))),
      .test_enable (scan_en),
      .gated_clk   (held_clock)
    );

    always_ff @(posedge held_clock) begin
      held <= mantissas;
    end

    assign held_mantissas[s] = held;
  end

  always_ff @(posedge clk) begin
    if (normalise_active && normalise_phase == 2'd3) begin
      write_exponent <= normalise_exponent;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
      write_site  <= 6'd0;
    end else begin
      write_valid <= normalise_active & (normalise_phase == 2'd3);
      if (write_valid) begin
        write_site <= write_site + 6'd1;
      end
    end
  end

  assign odd_we    = write_valid;
  assign odd_addr  = write_site;
  assign odd_wdata = {120'd0, write_exponent, mantissas, held_mantissas};
  assign site_done = write_valid;

endmodule
