// ----------------------------------------------------------------------------
// sce_reset_sync.sv  Reset synchronizer
// ----------------------------------------------------------------------------

module sce_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset
);

  logic reset_in;

  // The pin is inverted ahead of the chain so the domain's reset leaves a flop.
  assign reset_in = ~reset_n_in;

  sce_sync u_sync (
    .clk   (clk),
    .reset (1'b0),
    .d     (reset_in),
    .q     (reset)
  );

endmodule
