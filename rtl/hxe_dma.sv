// ----------------------------------------------------------------------
// hxe_dma.sv
// DMA write decode and bank staging
// ----------------------------------------------------------------------

module hxe_dma (
  input  logic         clk,
  input  logic         reset,
  input  logic         run,
  input  logic         scan_en,

  input  logic         dma_valid,
  output logic         dma_ready,
  input  logic [9:0]   dma_addr,
  input  logic [255:0] dma_data,

  output logic         even_we,
  output logic         even_half,
  output logic [5:0]   even_addr,
  output logic [255:0] even_wdata,
  input  logic         even_gnt,

  output logic         odd_we,
  output logic         odd_half,
  output logic [5:0]   odd_addr,
  output logic [255:0] odd_wdata,
  input  logic         odd_gnt,

  output logic [2:0]   clover_we,
  output logic [23:0]  clover_addr,
  output logic [383:0] clover_wdata,
  input  logic         clover_gnt,

  output logic         error_unmapped,

  output logic         even_pending,
  output logic         clover_pending
);

  localparam int EVEN   = 0;
  localparam int ODD    = 1;
  localparam int CLOVER = 2;

  // ======================================================================
  // Port skid buffer
  // ======================================================================

  // The decode reads the head register directly. A word that arrives while
  // the head is held waits in the skid register.
  logic         ready_q;
  logic         head_valid;
  logic         skid_valid;
  logic [9:0]   head_addr;
  logic [255:0] head_data;
  logic [9:0]   skid_addr;
  logic [255:0] skid_data;
  logic         head_clk;
  logic         skid_clk;

  logic         accept;
  logic         pop;
  logic         head_load;
  logic         skid_load;
  logic         skid_valid_next;

  assign dma_ready = ready_q;
  assign accept    = dma_valid & ready_q;

  assign head_load       = (accept & (~head_valid | pop)) | (pop & skid_valid);
  assign skid_load       = accept & head_valid & ~pop;
  assign skid_valid_next = skid_load | (skid_valid & ~pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q    <= 1'b0;
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q    <= run & ~skid_valid_next;
      head_valid <= head_load | (head_valid & ~pop);
      skid_valid <= skid_valid_next;
    end
  end

  hxe_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  hxe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    head_addr <= skid_valid ? skid_addr : dma_addr;
    head_data <= skid_valid ? skid_data : dma_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_addr <= dma_addr;
    skid_data <= dma_data;
  end

  // ======================================================================
  // Address decode
  // ======================================================================

  logic [2:0]   head_target;
  logic         head_unmapped;
  logic [5:0]   head_site;
  logic [2:0]   head_clover_we;
  logic [5:0]   head_clover_row;
  logic [2:0]   head_clover_high;

  assign head_target[EVEN]   = head_addr[9:7] == 3'b000;
  assign head_target[ODD]    = head_addr[9:7] == 3'b001;
  assign head_target[CLOVER] = (head_addr[9] ^ head_addr[8]) & (head_addr[2:1] != 2'b11);
  assign head_unmapped       = ~|head_target;

  // Clover site is addr[8:3] - 32 in six bits
  assign head_site = head_target[CLOVER] ? {~head_addr[8], head_addr[7:3]} : head_addr[6:1];

  // Clover pair j holds words 2j (low half) and 2j+1 (high half). Word w
  // lies in macro w mod 3 at row offset w div 3; row offsets are packed
  // two bits per macro.
  always_comb begin
    case (head_addr[2:0])
      3'd0:    begin head_clover_we = 3'b011; head_clover_high = 3'b010; head_clover_row = 6'b00_00_00; end
      3'd1:    begin head_clover_we = 3'b101; head_clover_high = 3'b001; head_clover_row = 6'b00_00_01; end
      3'd2:    begin head_clover_we = 3'b110; head_clover_high = 3'b100; head_clover_row = 6'b01_01_00; end
      3'd3:    begin head_clover_we = 3'b011; head_clover_high = 3'b010; head_clover_row = 6'b00_10_10; end
      3'd4:    begin head_clover_we = 3'b101; head_clover_high = 3'b001; head_clover_row = 6'b10_00_11; end
      3'd5:    begin head_clover_we = 3'b110; head_clover_high = 3'b100; head_clover_row = 6'b11_11_00; end
      default: begin head_clover_we = 3'b000; head_clover_high = 3'b000; head_clover_row = 6'b00_00_00; end
    endcase
  end

  // ======================================================================
  // Stage 1: decoded write
  // ======================================================================

  logic         stage1_valid;
  logic [2:0]   stage1_target;
  logic         stage1_half;
  logic [5:0]   stage1_site;
  logic [2:0]   stage1_clover_we;
  logic [5:0]   stage1_clover_row;
  logic [2:0]   stage1_clover_high;
  logic [255:0] stage1_data;
  logic         stage1_clk;

  logic [2:0]   stage2_valid;
  logic [2:0]   stage2_gnt;
  logic [2:0]   stage2_free;
  logic [2:0]   stage2_load;
  logic         stage1_advance;
  logic         stage1_free;
  logic         stage1_load;

  // A bank stage frees when it is empty or its write is granted this cycle
  assign stage2_gnt     = {clover_gnt, odd_gnt, even_gnt};
  assign stage2_free    = ~stage2_valid | stage2_gnt;
  assign stage2_load    = {3{stage1_valid}} & stage1_target & stage2_free;
  assign stage1_advance = |stage2_load;
  assign stage1_free    = ~stage1_valid | stage1_advance;

  // Unmapped writes leave the buffer at once and are dropped
  assign pop         = head_valid & (head_unmapped | stage1_free);
  assign stage1_load = head_valid & ~head_unmapped & stage1_free;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid   <= 1'b0;
      error_unmapped <= 1'b0;
    end else begin
      stage1_valid   <= stage1_load | (stage1_valid & ~stage1_advance);
      error_unmapped <= head_valid & head_unmapped;
    end
  end

  always_ff @(posedge clk) begin
    if (stage1_load) begin
      stage1_target      <= head_target;
      stage1_half        <= head_addr[0];
      stage1_site        <= head_site;
      stage1_clover_we   <= head_clover_we;
      stage1_clover_row  <= head_clover_row;
      stage1_clover_high <= head_clover_high;
    end
  end

  hxe_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (stage1_load),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_data <= head_data;
  end

  // ======================================================================
  // Stage 2: bank requests
  // ======================================================================

  logic       even_clk;
  logic       odd_clk;
  logic       clover_clk;
  logic [2:0] stage2_clover_we;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 3'b000;
    end else begin
      stage2_valid <= stage2_load | (stage2_valid & ~stage2_gnt);
    end
  end

  assign even_we   = stage2_valid[EVEN];
  assign odd_we    = stage2_valid[ODD];
  assign clover_we = {3{stage2_valid[CLOVER]}} & stage2_clover_we;

  // Even bank
  hxe_clock_gate u_even_gate (
    .clk         (clk),
    .enable      (stage2_load[EVEN]),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  always_ff @(posedge even_clk) begin
    even_half  <= stage1_half;
    even_addr  <= stage1_site;
    even_wdata <= stage1_data;
  end

  // Odd bank
  hxe_clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (stage2_load[ODD]),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge odd_clk) begin
    odd_half  <= stage1_half;
    odd_addr  <= stage1_site;
    odd_wdata <= stage1_data;
  end

  // Clover bank
  hxe_clock_gate u_clover_gate (
    .clk         (clk),
    .enable      (stage2_load[CLOVER]),
    .test_enable (scan_en),
    .gated_clk   (clover_clk)
  );

  always_ff @(posedge clover_clk) begin
    stage2_clover_we <= stage1_clover_we;
    for (int m = 0; m < 3; m++) begin
      clover_addr[8*m +: 8]      <= {stage1_site, stage1_clover_row[2*m +: 2]};
      clover_wdata[128*m +: 128] <= stage1_clover_high[m] ? stage1_data[255:128] : stage1_data[127:0];
    end
  end

  // ======================================================================
  // Writes on their way
  // ======================================================================

  // An accepted write is on its way to its bank until its request is
  // granted. The gather and the clover engine wait for these flags, so a
  // send or a site read sees every write accepted before it began.
  logic skid_even;
  logic skid_clover;

  assign skid_even   = skid_addr[9:7] == 3'b000;
  assign skid_clover = (skid_addr[9] ^ skid_addr[8]) & (skid_addr[2:1] != 2'b11);

  assign even_pending = (skid_valid & skid_even)
                      | (head_valid & head_target[EVEN])
                      | (stage1_valid & stage1_target[EVEN])
                      | stage2_valid[EVEN];

  assign clover_pending = (skid_valid & skid_clover)
                        | (head_valid & head_target[CLOVER])
                        | (stage1_valid & stage1_target[CLOVER])
                        | stage2_valid[CLOVER];

endmodule
