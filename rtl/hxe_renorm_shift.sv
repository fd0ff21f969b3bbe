// ----------------------------------------------------------------------
// hxe_renorm_shift.sv
// Renormalisation shift, rounding and saturation
// ----------------------------------------------------------------------

module hxe_renorm_shift #(
  parameter int COUNT       = 24,
  parameter int WIDTH       = 40,
  parameter int SHIFT_WIDTH = $clog2(WIDTH)
) (
  input  logic                         clk,
  input  logic                         advance,
  input  logic [COUNT*WIDTH-1:0]       values,
  input  logic [COUNT*SHIFT_WIDTH-1:0] shift,
  input  logic [COUNT-1:0]             clear,
  input  logic [COUNT-1:0]             saturate,
  output logic [COUNT*16-1:0]          mantissas
);

  localparam int WIDE = WIDTH + 16;

  logic [COUNT*16-1:0] rounded;

  // The value is placed 16 bits up, so a left shift becomes a shorter
  // right shift; bit 0 of the result is the round bit.
  always_comb begin
    for (int i = 0; i < COUNT; i++) begin
      logic signed [WIDE-1:0] placed;
      logic signed [16:0]     shifted;
      logic [15:0]            truncated;
      logic                   round_bit;
      logic [15:0]            sum;
      logic                   overflow;
      placed    = {values[i*WIDTH +: WIDTH], 16'b0};
      shifted   = 17'(placed >>> shift[i*SHIFT_WIDTH +: SHIFT_WIDTH]);
      truncated = shifted[16:1];
      round_bit = shifted[0];
      sum       = truncated + 16'(round_bit);
      overflow  = round_bit && (truncated == 16'h7fff);
      if (clear[i]) begin
        rounded[i*16 +: 16] = 16'd0;
      end else if (saturate[i]) begin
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
    end
  end

endmodule
