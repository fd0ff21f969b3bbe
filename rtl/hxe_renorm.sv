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

  localparam int SHIFT_WIDTH = $clog2(WIDTH);

  logic [COUNT*WIDTH-1:0]       stage1_values;
  logic [COUNT*SHIFT_WIDTH-1:0] stage1_shift;
  logic [COUNT-1:0]             stage1_clear;
  logic [COUNT-1:0]             stage1_saturate;
  logic [7:0]                   stage1_exponent;

  always_ff @(posedge clk) begin
    if (advance) begin
      stage1_values <= values;
      exponent_out  <= stage1_exponent;
    end
  end

  hxe_renorm_width #(
    .COUNT       (COUNT),
    .WIDTH       (WIDTH),
    .EXP_WIDTH   (EXP_WIDTH),
    .COPIES      (COUNT),
    .SHIFT_WIDTH (SHIFT_WIDTH)
  ) u_width (
    .clk          (clk),
    .advance      (advance),
    .values       (values),
    .exponent     (exponent),
    .shift        (stage1_shift),
    .clear        (stage1_clear),
    .saturate     (stage1_saturate),
    .exponent_out (stage1_exponent)
  );

  hxe_renorm_shift #(
    .COUNT       (COUNT),
    .WIDTH       (WIDTH),
    .SHIFT_WIDTH (SHIFT_WIDTH)
  ) u_shift (
    .clk       (clk),
    .advance   (advance),
    .values    (stage1_values),
    .shift     (stage1_shift),
    .clear     (stage1_clear),
    .saturate  (stage1_saturate),
    .mantissas (mantissas)
  );

endmodule
