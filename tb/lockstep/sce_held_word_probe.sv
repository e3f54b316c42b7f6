// ----------------------------------------------------------------------------
// sce_held_word_probe.sv  Core resets that meet a held even word
// ----------------------------------------------------------------------------

// Bound under the wide fold buffer, it watches the buffer's ports only and
// reports each reset that comes while an even word waits for its odd word.
module sce_held_word_probe (
  input logic        clk,
  input logic        reset,
  input logic        write_enable,
  input logic [10:0] write_word,
  input logic        write_last
);

  logic        held = 1'b0;
  logic [10:0] held_word;

  always @(posedge clk) begin
    if (reset) begin
      if (held) $display("PROBE %m: core reset with even word %0d held", held_word);
      held = 1'b0;
    end else if (write_enable) begin
      held      = !write_word[0] && !write_last;
      held_word = write_word;
    end
  end

endmodule

bind sce_fold_buffer sce_held_word_probe u_held_word_probe (
  .clk          (clk),
  .reset        (reset),
  .write_enable (write_enable),
  .write_word   (write_word),
  .write_last   (write_last)
);
