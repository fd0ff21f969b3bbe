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

  // Kit cells, so that the tree root is one named cell that synthesis
  // keeps. The select is static in each mode, so the plain AND-OR needs
  // no glitch guard.
  logic select_n;

  INVx2_ASAP7_75t_L u_select_inverter (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_select (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
