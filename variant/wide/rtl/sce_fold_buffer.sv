// ----------------------------------------------------------------------------
// sce_fold_buffer.sv  Folded word buffer on four 256x256 macros
// ----------------------------------------------------------------------------

module sce_fold_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_enable,
  input  logic [10:0]  read_word,
  input  logic         write_enable,
  input  logic [10:0]  write_word,
  input  logic         write_last,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  localparam int MACROS = 4;

  logic [1:0]         read_macro;
  logic [1:0]         write_macro;
  logic               write_odd;
  logic               write_lone;
  logic               write_pair;
  logic [127:0]       held_word;
  logic [255:0]       macro_data;
  logic [MACROS-1:0]  read_select;
  logic               read_high;
  logic               read_pending;
  logic [255:0]       macro_word [MACROS];
  logic [127:0]       masked     [MACROS];

  assign read_macro  = read_word[10:9];
  assign write_macro = write_word[10:9];
  assign write_odd   = write_word[0];

  // ==========================================================================
  // Even word holding register
  // ==========================================================================

  // An even word waits for its odd neighbour, since the macro has no write
  // mask. The pass's last word, when even, is written at once.
  assign write_lone = write_last && !write_odd;
  assign write_pair = write_enable && (write_odd || write_lone);

  always_ff @(posedge clk) begin
    if (write_enable && !write_odd) begin
      held_word <= write_data;
    end
  end

  assign macro_data = {write_data, write_lone ? write_data : held_word};

  // ==========================================================================
  // Macros
  // ==========================================================================

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    logic reading;
    logic writing;

    assign reading = read_enable && read_macro == 2'(macro);
    assign writing = write_pair && write_macro == 2'(macro);

    sce_sram_256x256 u_sram (
      .clk        (clk),
      .enable     (reading || writing),
      .write      (writing),
      .address    (writing ? write_word[8:1] : read_word[8:1]),
      .write_data (macro_data),
      .read_data  (macro_word[macro])
    );

    assign masked[macro] = (read_high ? macro_word[macro][255:128] : macro_word[macro][127:0])
                         & {128{read_select[macro]}};
  end

  // ==========================================================================
  // Macro and half select, capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select  <= '0;
      read_pending <= 1'b0;
    end else begin
      read_select  <= read_enable ? MACROS'(1) << read_macro : '0;
      read_pending <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_high <= read_word[0];
    end
  end

  // An unselected macro drives no defined value, so every macro is masked
  // before the OR. Neighbouring macros pair first to suit the row.
  logic [127:0] pair [2];
  logic [127:0] selected;

  assign pair[0]  = masked[0] | masked[1];
  assign pair[1]  = masked[2] | masked[3];
  assign selected = pair[0] | pair[1];

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= selected;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      read_write_conflict: assert (!(read_enable && write_enable));
    end
  end

endmodule
