// ----------------------------------------------------------------------
// hxe_renorm_width.sv
// Renormalisation shift and exponent of a block
// ----------------------------------------------------------------------

module hxe_renorm_width #(
  parameter int COUNT       = 24,
  parameter int WIDTH       = 40,
  parameter int EXP_WIDTH   = 10,
  parameter int COPIES      = 24,
  parameter int SHIFT_WIDTH = $clog2(WIDTH)
) (
  input  logic                          clk,
  input  logic                          advance,
  input  logic [COUNT*WIDTH-1:0]        values,
  input  logic signed [EXP_WIDTH-1:0]   exponent,
  output logic [COPIES*SHIFT_WIDTH-1:0] shift,
  output logic [COPIES-1:0]             clear,
  output logic [COPIES-1:0]             saturate,
  output logic [7:0]                    exponent_out
);

  localparam int SUM_WIDTH = EXP_WIDTH + 2;

  // ----------------------------------------------------------------------
  // Widest value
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

  // ----------------------------------------------------------------------
  // Exponent and its limits
  // ----------------------------------------------------------------------

  logic signed [SUM_WIDTH-1:0] exponent_sum;
  logic                        exponent_high;
  logic                        exponent_low;

  assign exponent_sum  = SUM_WIDTH'(exponent) + SUM_WIDTH'(shift_amount) - SUM_WIDTH'(15);
  assign exponent_high = exponent_sum > SUM_WIDTH'(127);
  assign exponent_low  = exponent_sum < -SUM_WIDTH'(127);

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  // The shift and the two flags drive every bit of the shifters, so each
  // group of values gets its own copy.
  always_ff @(posedge clk) begin
    if (advance) begin
      shift    <= {COPIES{shift_amount}};
      clear    <= {COPIES{all_zero | exponent_low}};
      saturate <= {COPIES{exponent_high}};
      if (all_zero || exponent_low) begin
        exponent_out <= 8'h80;
      end else if (exponent_high) begin
        exponent_out <= 8'h7f;
      end else begin
        exponent_out <= exponent_sum[7:0];
      end
    end
  end

endmodule
