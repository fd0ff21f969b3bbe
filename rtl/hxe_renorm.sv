// ----------------------------------------------------------------------
// hxe_renorm.sv
// Block renormalisation to 16-bit components
// ----------------------------------------------------------------------
//
// Two register stages, both loaded when advance is high. Stage 1 finds
// the widest value and the shift, stage 2 shifts, rounds and saturates.

module hxe_renorm #(
  parameter int COUNT     = 24,
  parameter int WIDTH     = 40,
  parameter int EXP_WIDTH = 10
) (
  input  logic                        clk,
  input  logic                        advance,
  input  logic [COUNT*WIDTH-1:0]      values,
  input  logic signed [EXP_WIDTH-1:0] exponent,
  output logic [COUNT*16-1:0]         mantissas,
  output logic [7:0]                  exponent_out
);

  localparam int SHIFT_WIDTH = $clog2(WIDTH + 16) + 2;
  localparam int SUM_WIDTH   = EXP_WIDTH + 2;

  // ----------------------------------------------------------------------
  // Stage 1: widest value
  // ----------------------------------------------------------------------

  logic [WIDTH-2:0] width_bits;
  logic             all_zero;

  always_comb begin
    width_bits = '0;
    all_zero   = 1'b1;
    for (int i = 0; i < COUNT; i++) begin
      width_bits = width_bits | (values[i*WIDTH +: WIDTH-1] ^ {(WIDTH-1){values[i*WIDTH+WIDTH-1]}});
      all_zero   = all_zero & (values[i*WIDTH +: WIDTH] == '0);
    end
  end

  // the widest value needs the top differing bit plus two, and is shifted
  // right by its width less one to leave 16 bits and the round bit
  logic [SHIFT_WIDTH-1:0] shift_amount;

  always_comb begin
    shift_amount = '0;
    for (int b = 0; b < WIDTH-1; b++) begin
      if (width_bits[b]) begin
        shift_amount = SHIFT_WIDTH'(b + 1);
      end
    end
  end

  logic [COUNT*WIDTH-1:0]      stage1_values;
  logic [SHIFT_WIDTH-1:0]      stage1_shift;
  logic signed [SUM_WIDTH-1:0] stage1_exponent;
  logic                        stage1_zero;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_values   <= values;
      stage1_shift    <= shift_amount;
      stage1_exponent <= SUM_WIDTH'(exponent) + SUM_WIDTH'(shift_amount) - SUM_WIDTH'(15);
      stage1_zero     <= all_zero;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: shift, round half up, saturate
  // ----------------------------------------------------------------------

  localparam int WIDE = WIDTH + 16;

  logic                 exponent_high;
  logic                 exponent_low;
  logic [COUNT*16-1:0]  rounded;

  assign exponent_high = stage1_exponent > SUM_WIDTH'(127);
  assign exponent_low  = stage1_exponent < -SUM_WIDTH'(127);

  // the value is placed 16 bits up, so a left shift becomes a shorter
  // right shift; bit 0 of the result is the round bit
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic signed [WIDE-1:0] placed;
      logic signed [16:0]     shifted;
      logic [15:0]            truncated;
      logic                   round_bit;
      logic [15:0]            sum;
      logic                   overflow;
      placed    = {stage1_values[i*WIDTH +: WIDTH], 16'b0};
      shifted   = 17'(placed >>> stage1_shift);
      truncated = shifted[16:1];
      round_bit = shifted[0];
      sum       = truncated + 16'(round_bit);
      overflow  = round_bit && (truncated == 16'h7fff);
      if (stage1_zero || exponent_low) begin
        rounded[i*16 +: 16] = 16'd0;
      end else if (exponent_high) begin
        if (overflow) begin
          rounded[i*16 +: 16] = 16'h7fff;
        end else if (sum == 16'd0) begin
          rounded[i*16 +: 16] = 16'd0;
        end else if (sum[15]) begin
          rounded[i*16 +: 16] = 16'h8001;
        end else begin
          rounded[i*16 +: 16] = 16'h7fff;
        end
      end else if (overflow) begin
        rounded[i*16 +: 16] = 16'h7fff;
      end else begin
        rounded[i*16 +: 16] = sum;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      mantissas <= rounded;
      if (stage1_zero || exponent_low) begin
        exponent_out <= 8'h80;
      end else if (exponent_high) begin
        exponent_out <= 8'h7f;
      end else begin
        exponent_out <= stage1_exponent[7:0];
      end
    end
  end

endmodule
