// ----------------------------------------------------------------------
// hxe_sram_64x256.sv
// Spinor macro wrapper
// ----------------------------------------------------------------------

module hxe_sram_64x256 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata
);

  // No macro is enabled while the scan chains shift.
  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
