// ----------------------------------------------------------------------
// hxe_cmac.sv
// Complex 16x16 multiply-accumulate lane
// ----------------------------------------------------------------------

module hxe_cmac (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic               clear,
  input  logic               conjugate,
  input  logic signed [15:0] matrix_real,
  input  logic signed [15:0] matrix_imag,
  input  logic signed [15:0] vector_real,
  input  logic signed [15:0] vector_imag,
  output logic signed [39:0] sum_real,
  output logic signed [39:0] sum_imag
);

  // The product (a + ib)(c + id) takes three multiplications:
  // k1 = c(a + b), k2 = a(d - c), k3 = b(c + d), real = k1 - k3, imag = k1 + k2.
  // A conjugated entry a - ib uses k1 = c(a - b) and real = k1 + k3, so b
  // is never negated and stays within 16 bits.

  // ----------------------------------------------------------------------
  // Stage 1: operands and pre-sums
  // ----------------------------------------------------------------------

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [15:0] c;
  logic signed [16:0] matrix_sum;
  logic signed [16:0] vector_difference;
  logic signed [16:0] vector_sum;
  logic               operand_conjugate;
  logic               operand_valid;
  logic               operand_clear;

  always_ff @(posedge clk) begin
    a                 <= matrix_real;
    b                 <= matrix_imag;
    c                 <= vector_real;
    matrix_sum        <= conjugate ? 17'(matrix_real) - 17'(matrix_imag)
                                   : 17'(matrix_real) + 17'(matrix_imag);
    vector_difference <= 17'(vector_imag) - 17'(vector_real);
    vector_sum        <= 17'(vector_real) + 17'(vector_imag);
    operand_conjugate <= conjugate;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
      operand_clear <= 1'b0;
    end else begin
      operand_valid <= valid;
      operand_clear <= valid & clear;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: partial products on byte halves of c, a and b
  // ----------------------------------------------------------------------

  logic signed [8:0]  c_low;
  logic signed [8:0]  a_low;
  logic signed [8:0]  b_low;
  logic signed [7:0]  c_high;
  logic signed [7:0]  a_high;
  logic signed [7:0]  b_high;

  assign c_low  = $signed({1'b0, c[7:0]});
  assign a_low  = $signed({1'b0, a[7:0]});
  assign b_low  = $signed({1'b0, b[7:0]});
  assign c_high = c[15:8];
  assign a_high = a[15:8];
  assign b_high = b[15:8];

  logic signed [24:0] k1_low;
  logic signed [24:0] k1_high;
  logic signed [24:0] k2_low;
  logic signed [24:0] k2_high;
  logic signed [24:0] k3_low;
  logic signed [24:0] k3_high;
  logic               partial_conjugate;
  logic               partial_valid;
  logic               partial_clear;

  always_ff @(posedge clk) begin
    k1_low            <= matrix_sum * c_low;
    k1_high           <= matrix_sum * c_high;
    k2_low            <= vector_difference * a_low;
    k2_high           <= vector_difference * a_high;
    k3_low            <= vector_sum * b_low;
    k3_high           <= vector_sum * b_high;
    partial_conjugate <= operand_conjugate;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      partial_valid <= 1'b0;
      partial_clear <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
      partial_clear <= operand_clear;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: complex product
  // ----------------------------------------------------------------------

  // Every exact product fits 33 bits, so the sums wrap safely at that width.
  logic signed [32:0] k1;
  logic signed [32:0] k2;
  logic signed [32:0] k3;

  assign k1 = (33'(k1_high) <<< 8) + 33'(k1_low);
  assign k2 = (33'(k2_high) <<< 8) + 33'(k2_low);
  assign k3 = (33'(k3_high) <<< 8) + 33'(k3_low);

  // An idle lane feeds zero, so the accumulator holds its last row sum.
  logic signed [32:0] product_real;
  logic signed [32:0] product_imag;

  always_ff @(posedge clk) begin
    if (!partial_valid) begin
      product_real <= 33'sd0;
      product_imag <= 33'sd0;
    end else begin
      product_real <= partial_conjugate ? k1 + k3 : k1 - k3;
      product_imag <= k1 + k2;
    end
  end

  logic product_clear;

  always_ff @(posedge clk) begin
    if (reset) begin
      product_clear <= 1'b0;
    end else begin
      product_clear <= partial_clear;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 4: accumulate loop
  // ----------------------------------------------------------------------

  always_ff @(posedge clk) begin
    sum_real <= product_clear ? 40'(product_real) : sum_real + 40'(product_real);
    sum_imag <= product_clear ? 40'(product_imag) : sum_imag + 40'(product_imag);
  end

endmodule
