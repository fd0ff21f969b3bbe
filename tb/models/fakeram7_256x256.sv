// ----------------------------------------------------------------------
// fakeram7_256x256.sv
// One-macro halo buffer behavioural model
// ----------------------------------------------------------------------

module fakeram7_256x256 (
  output logic [255:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  // The array is left uninitialised on purpose.
  logic [255:0] memory [256];

  // Read old word, then write
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      // Read data is undefined without a read, so it is inverted every
      // cycle to make a capture in the wrong cycle fail.
      rd_out <= ~rd_out;
    end
  end

endmodule
