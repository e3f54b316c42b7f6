// ----------------------------------------------------------------------------
// sce_entry_store.sv  Slice entry store with pair select
// ----------------------------------------------------------------------------

module sce_entry_store (
  input  logic         clk,
  input  logic         reset,

  // load port, one word of four entries
  input  logic         store_write,
  input  logic [9:0]   store_address,
  input  logic [127:0] store_data,

  // pair read, entries 2k and 2k+1 two cycles later
  input  logic         read_enable,
  input  logic [10:0]  read_pair,
  output logic [30:0]  entry_low,
  output logic [30:0]  entry_high
);

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic [1:0]        bank;
  logic [7:0]        address;
  logic [3:0]        enable;
  logic [3:0][127:0] read_data;

  assign bank    = store_write ? store_address[9:8] : read_pair[10:9];
  assign address = store_write ? store_address[7:0] : read_pair[8:1];

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      enable[index] = (store_write || read_enable) && (bank == 2'(index));
    end
  end

  sce_sram_256x128 u_bank0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (store_write),
    .address    (address),
    .write_data (store_data),
    .read_data  (read_data[0])
  );

  sce_sram_256x128 u_bank1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (store_write),
    .address    (address),
    .write_data (store_data),
    .read_data  (read_data[1])
  );

  sce_sram_256x128 u_bank2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (store_write),
    .address    (address),
    .write_data (store_data),
    .read_data  (read_data[2])
  );

  sce_sram_256x128 u_bank3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (store_write),
    .address    (address),
    .write_data (store_data),
    .read_data  (read_data[3])
  );

  // ==========================================================================
  // Bank and lane select
  // ==========================================================================

  logic         read_done;
  logic [1:0]   read_bank;
  logic         read_half;
  logic [127:0] word;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_enable && !store_write;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_bank <= read_pair[10:9];
      read_half <= read_pair[0];
    end
  end

  // Unselected banks are masked, since a macro without enable drives no
  // defined output.
  always_comb begin
    word = '0;
    for (int index = 0; index < 4; index++) begin
      word = word | (read_data[index] & {128{read_bank == 2'(index)}});
    end
  end

  always_ff @(posedge clk) begin
    if (read_done) begin
      entry_low  <= read_half ? word[94:64] : word[30:0];
      entry_high <= read_half ? word[126:96] : word[62:32];
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(store_write && read_enable))
        else $error("store load during a store read");
    end
  end

endmodule
