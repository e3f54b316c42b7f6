// ----------------------------------------------------------------------------
// sce_clock_mux.sv  Clock mux cell wrapper
// ----------------------------------------------------------------------------

module sce_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  // Both cells are instantiated so the constraints find the mux as u_mux/Y.
  // The select is static in every mode, so the AND-OR form needs no glitch guard.
  INVx1_ASAP7_75t_R u_select_invert (
    .A (select),
    .Y (select_n)
  );

  AO22x1_ASAP7_75t_R u_mux (
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
