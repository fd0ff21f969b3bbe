// ----------------------------------------------------------------------
// hxe_sram_256x64.sv
// Halo macro wrapper
// ----------------------------------------------------------------------

module hxe_sram_256x64 (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [63:0]  wdata,
  output logic [63:0]  rdata
);

  // No macro is enabled while the scan chains shift.
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce & ~scan_en),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
