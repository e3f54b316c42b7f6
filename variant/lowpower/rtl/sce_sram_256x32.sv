// ----------------------------------------------------------------------------
// sce_sram_256x32.sv  Wrapper of the 256x32 macro, clocked by its own gate
// ----------------------------------------------------------------------------

module sce_sram_256x32 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic macro_clock;

  // The macro sees an edge only in its access cycles, and in every cycle
  // of scan shift.
  sce_macro_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (macro_clock)
  );

  fakeram7_256x32 u_macro (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
