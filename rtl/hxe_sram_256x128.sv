// ----------------------------------------------------------------------
// hxe_sram_256x128.sv
// Clover macro wrapper
// ----------------------------------------------------------------------

module hxe_sram_256x128 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  // No macro is enabled while the scan chains shift.
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
