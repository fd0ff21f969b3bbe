// ----------------------------------------------------------------------
// hxe_sync.sv
// Two-stage synchroniser
// ----------------------------------------------------------------------

module hxe_sync (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  // Neither stage is reset, so the output always follows the source.
  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk) begin
    stage1_q <= data_in;
    stage2_q <= stage1_q;
  end

  assign data_out = stage2_q;

endmodule
