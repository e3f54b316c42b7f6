// ----------------------------------------------------------------------------
// sce_macro_clock_gate.sv  Clock gate sized for one macro clock pin
// ----------------------------------------------------------------------------

module sce_macro_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx8DC_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
