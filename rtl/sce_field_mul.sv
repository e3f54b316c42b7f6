// ----------------------------------------------------------------------------
// sce_field_mul.sv  KoalaBear modular multiplier
// ----------------------------------------------------------------------------

module sce_field_mul (
  input  logic        clk,
  input  logic [30:0] a,
  input  logic [30:0] b,
  output logic [30:0] product
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int          WIDTH        = 62;
  localparam int          ROWS         = 31;
  localparam int          FIRST_LEVELS = 6;
  localparam int          HELD_ROWS    = 4;
  localparam int          FOLD_WIDTH   = 34;
  localparam int          FOLD_ROWS    = 12;
  localparam int          FOLD_LEVELS  = 5;
  localparam logic [31:0] MODULUS      = {1'b0, sce_pkg::FIELD_P};

  typedef logic [WIDTH-1:0]      row_t;
  typedef logic [FOLD_WIDTH-1:0] fold_row_t;

  // Rows left after some carry-save levels of three-to-two compression
  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  // Bits of the stage-1 rows that can be nonzero, tracked through the same tree
  function automatic logic [HELD_ROWS-1:0][WIDTH-1:0] live_bits();
    row_t live [ROWS];
    row_t next [ROWS];
    int   count;
    int   groups;
    for (int index = 0; index < ROWS; index++) begin
      live[index] = {{(WIDTH-ROWS){1'b0}}, {ROWS{1'b1}}} << index;
      next[index] = '0;
    end
    count = ROWS;
    for (int level = 0; level < FIRST_LEVELS; level++) begin
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next[2*group]   = live[3*group] | live[3*group+1] | live[3*group+2];
        next[2*group+1] = ((live[3*group] & live[3*group+1])
                         | (live[3*group] & live[3*group+2])
                         | (live[3*group+1] & live[3*group+2])) << 1;
      end
      for (int index = 3 * groups; index < count; index++) begin
        next[index-groups] = live[index];
      end
      count = rows_after(count, 1);
      live  = next;
    end
    for (int row = 0; row < HELD_ROWS; row++) begin
      live_bits[row] = live[row];
    end
  endfunction

  function automatic int lowest_bit(input row_t bits);
    int position;
    position = WIDTH - 1;
    for (int index = WIDTH - 1; index >= 0; index--) begin
      if (bits[index]) begin
        position = index;
      end
    end
    return position;
  endfunction

  function automatic int highest_bit(input row_t bits);
    int position;
    position = 0;
    for (int index = 0; index < WIDTH; index++) begin
      if (bits[index]) begin
        position = index;
      end
    end
    return position;
  endfunction

  // ==========================================================================
  // Partial products and six carry-save levels (stage 1)
  // ==========================================================================

  for (genvar level = 0; level <= FIRST_LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);

    row_t rows [COUNT];

    if (level == 0) begin : g_partial
      for (genvar row = 0; row < ROWS; row++) begin : g_row
        assign rows[row] = {{(WIDTH-ROWS){1'b0}}, a & {ROWS{b[row]}}} << row;
      end
    end else begin : g_compress
      localparam int INPUTS = rows_after(ROWS, level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        row_t first;
        row_t second;
        row_t third;
        assign first           = g_level[level-1].rows[3*group];
        assign second          = g_level[level-1].rows[3*group+1];
        assign third           = g_level[level-1].rows[3*group+2];
        assign rows[2*group]   = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].rows[row];
      end
    end
  end

  // Only the bits that can be nonzero are registered.
  localparam logic [HELD_ROWS-1:0][WIDTH-1:0] HELD_LIVE = live_bits();

  row_t held [HELD_ROWS];

  for (genvar row = 0; row < HELD_ROWS; row++) begin : g_held
    localparam row_t LIVE = HELD_LIVE[row];
    localparam int   LOW  = lowest_bit(LIVE);
    localparam int   HIGH = highest_bit(LIVE);

    logic [HIGH:LOW] bits;

    always_ff @(posedge clk) begin
      bits <= g_level[FIRST_LEVELS].rows[row][HIGH:LOW];
    end

    assign held[row] = row_t'(bits) << LOW;
  end

  // ==========================================================================
  // Two carry-save levels and the full product (stage 2)
  // ==========================================================================

  row_t merge_sum;
  row_t merge_carry;
  row_t final_sum;
  row_t final_carry;
  row_t full_product;

  assign merge_sum   = held[0] ^ held[1] ^ held[2];
  assign merge_carry = ((held[0] & held[1]) | (held[0] & held[2]) | (held[1] & held[2])) << 1;
  assign final_sum   = merge_sum ^ merge_carry ^ held[3];
  assign final_carry = ((merge_sum & merge_carry) | (merge_sum & held[3]) | (merge_carry & held[3])) << 1;

  always_ff @(posedge clk) begin
    full_product <= final_sum + final_carry;
  end

  // ==========================================================================
  // High word folded by 2^31 = 2^24 - 1 mod p (stage 3)
  // ==========================================================================

  // Chunk k of the high word weighs 2^(31+7k) = 2^24 - (1 + 2^7 + ... + 2^7k),
  // so it adds chunk << 24 and subtracts the chunk repeated k+1 times side by
  // side. The repeats go in complemented, and the offset restores their ones
  // and adds 2p, which keeps the 34-bit sum positive and below 2^34.
  localparam logic [63:0] REPEAT_FOUR = 64'h1020_4081;
  localparam logic [63:0] FOLD_VALUE  = 64'(sce_pkg::FIELD_P) * 64'd2 + 64'd4
                                      - (64'd1 << 7) - (64'd1 << 14) - (64'd1 << 21) - (64'd1 << 28)
                                      - 64'd7 * REPEAT_FOUR;
  localparam fold_row_t   FOLD_OFFSET = FOLD_WIDTH'(FOLD_VALUE);

  logic [6:0] chunk [4];
  logic [2:0] top_chunk;

  for (genvar index = 0; index < 4; index++) begin : g_chunk
    assign chunk[index] = full_product[31+7*index +: 7];
  end
  assign top_chunk = full_product[61:59];

  for (genvar level = 0; level <= FOLD_LEVELS; level++) begin : g_fold_level
    localparam int COUNT = rows_after(FOLD_ROWS, level);

    fold_row_t rows [COUNT];

    if (level == 0) begin : g_terms
      assign rows[0]  = {3'b0, full_product[30:0]};
      assign rows[1]  = fold_row_t'(chunk[0]) << 24;
      assign rows[2]  = fold_row_t'(chunk[1]) << 24;
      assign rows[3]  = fold_row_t'(chunk[2]) << 24;
      assign rows[4]  = fold_row_t'(chunk[3]) << 24;
      assign rows[5]  = fold_row_t'(top_chunk) << 24;
      assign rows[6]  = {27'b0, ~chunk[0]};
      assign rows[7]  = {20'b0, {2{~chunk[1]}}};
      assign rows[8]  = {13'b0, {3{~chunk[2]}}};
      assign rows[9]  = {6'b0, {4{~chunk[3]}}};
      assign rows[10] = {3'b0, ~top_chunk, 4'b0, ~top_chunk, 4'b0, ~top_chunk, 4'b0, ~top_chunk, 4'b0, ~top_chunk};
      assign rows[11] = FOLD_OFFSET;
    end else begin : g_compress
      localparam int INPUTS = rows_after(FOLD_ROWS, level - 1);
      localparam int GROUPS = INPUTS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        fold_row_t first;
        fold_row_t second;
        fold_row_t third;
        assign first           = g_fold_level[level-1].rows[3*group];
        assign second          = g_fold_level[level-1].rows[3*group+1];
        assign third           = g_fold_level[level-1].rows[3*group+2];
        assign rows[2*group]   = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_fold_level[level-1].rows[row];
      end
    end
  end

  fold_row_t folded;

  always_ff @(posedge clk) begin
    folded <= g_fold_level[FOLD_LEVELS].rows[0] + g_fold_level[FOLD_LEVELS].rows[1];
  end

  // ==========================================================================
  // Bits 33 to 31 folded and p subtracted once (stage 4)
  // ==========================================================================

  logic [2:0]  high;
  logic [31:0] low;
  logic [31:0] high_weight;
  logic [30:0] plain;
  logic [31:0] less_modulus;

  assign high         = folded[33:31];
  assign low          = {1'b0, folded[30:0]};
  assign high_weight  = {5'b0, high, 24'b0} - 32'(high);
  assign plain        = low[30:0] + high_weight[30:0];
  assign less_modulus = low + (high_weight - MODULUS);

  always_ff @(posedge clk) begin
    product <= less_modulus[31] ? plain : less_modulus[30:0];
  end

endmodule
