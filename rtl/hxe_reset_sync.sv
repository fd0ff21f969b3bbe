// ----------------------------------------------------------------------
// hxe_reset_sync.sv
// Core reset synchroniser, active-high output
// ----------------------------------------------------------------------

module hxe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_early,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;
  logic reset_q;

  always_ff @(posedge clk) begin
    stage1_q <= reset_n;
    stage2_q <= stage1_q;
    reset_q  <= ~stage2_q;
  end

  // The early copy leads the reset by one edge, so every port can drop
  // its ready before the logic behind it is reset.
  assign reset_early = ~stage2_q;
  assign reset       = reset_q;

endmodule
