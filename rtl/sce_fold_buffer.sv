// ----------------------------------------------------------------------------
// sce_fold_buffer.sv  Eight-bank folded word buffer
// ----------------------------------------------------------------------------

module sce_fold_buffer (
  input  logic         clk,
  input  logic         reset,
  input  logic         read_enable,
  input  logic [10:0]  read_word,
  input  logic         write_enable,
  input  logic [10:0]  write_word,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  localparam int BANKS = 8;

  logic [2:0]         read_bank;
  logic [2:0]         write_bank;
  logic [BANKS-1:0]   read_select;
  logic               read_pending;
  logic [127:0]       bank_data [BANKS];
  logic [127:0]       masked    [BANKS];

  assign read_bank  = read_word[10:8];
  assign write_bank = write_word[10:8];

  // ==========================================================================
  // Banks
  // ==========================================================================

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic reading;
    logic writing;

    assign reading = read_enable && read_bank == 3'(bank);
    assign writing = write_enable && write_bank == 3'(bank);

    sce_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (reading || writing),
      .write      (writing),
      .address    (writing ? write_word[7:0] : read_word[7:0]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );

    assign masked[bank] = bank_data[bank] & {128{read_select[bank]}};
  end

  // ==========================================================================
  // Bank select and capture
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      read_select  <= '0;
      read_pending <= 1'b0;
    end else begin
      read_select  <= read_enable ? BANKS'(1) << read_bank : '0;
      read_pending <= read_enable;
    end
  end

  // An unselected macro drives no defined value, so every bank is masked
  // before the OR. Neighbouring banks pair first to suit the row of macros.
  logic [127:0] pair    [4];
  logic [127:0] quad    [2];
  logic [127:0] selected;

  for (genvar index = 0; index < 4; index++) begin : g_pair
    assign pair[index] = masked[2*index] | masked[2*index+1];
  end
  assign quad[0]  = pair[0] | pair[1];
  assign quad[1]  = pair[2] | pair[3];
  assign selected = quad[0] | quad[1];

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
      bank_conflict: assert (!(read_enable && write_enable && read_bank == write_bank));
    end
  end

endmodule
