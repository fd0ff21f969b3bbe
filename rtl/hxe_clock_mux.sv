// ----------------------------------------------------------------------
// hxe_clock_mux.sv
// Clock select for scan shift
// ----------------------------------------------------------------------

module hxe_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The select is static in each mode, so a plain mux needs no glitch guard.
  assign clk_out = select ? clk1 : clk0;

endmodule
