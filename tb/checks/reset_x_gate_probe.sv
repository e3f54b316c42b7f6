// ----------------------------------------------------------------------------
// reset_x_gate_probe.sv  Clock gate latch state after reset
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

// The reset check binds one probe into every ICG model of the kit, on the
// model's latch net. It reports in the final step, which is the time step
// of the bench's last sample, so no delay has to match the bench's.
module reset_x_gate_probe #(
  parameter string CELL = "ICG"
) (
  input wire latch,
  input wire gated_clock
);

  final begin
    $display("RESET X GATE %s %m latch %b gclk %b at %0t", CELL, latch, gated_clock, $realtime);
  end

endmodule
