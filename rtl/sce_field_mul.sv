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
  localparam int          FIRST_LEVELS = 5;
  localparam int          TREE_LEVELS  = 8;
  localparam int          FOLD_WIDTH   = 34;
  localparam int          FOLD_ROWS    = 12;
  localparam int          FOLD_LEVELS  = 5;
  localparam logic [31:0] MODULUS      = {1'b0, sce_pkg::FIELD_P};

  typedef logic [WIDTH-1:0]                     row_t;
  typedef logic [FOLD_WIDTH-1:0]                fold_row_t;
  typedef logic [ROWS-1:0][WIDTH-1:0]           row_set_t;
  typedef logic [FOLD_ROWS-1:0][FOLD_WIDTH-1:0] fold_set_t;

  // Rows left after some carry-save levels of three-to-two compression
  function automatic int rows_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int level = 0; level < levels; level++) begin
      remaining = 2 * (remaining / 3) + remaining % 3;
    end
    return remaining;
  endfunction

  // Bits that can be one after some levels, tracked through the same grouping
  function automatic row_set_t live_bits(input row_set_t start, input int count, input int levels,
                                         input int width);
    row_set_t live;
    row_set_t next;
    row_t     keep;
    int       groups;
    keep = row_t'((64'd1 << width) - 64'd1);
    live = start;
    for (int level = 0; level < levels; level++) begin
      next   = '0;
      groups = count / 3;
      for (int group = 0; group < groups; group++) begin
        next[2*group]   = live[3*group] | live[3*group+1] | live[3*group+2];
        next[2*group+1] = keep & (((live[3*group] & live[3*group+1])
                                 | (live[3*group] & live[3*group+2])
                                 | (live[3*group+1] & live[3*group+2])) << 1);
      end
      for (int index = 3 * groups; index < count; index++) begin
        next[index-groups] = live[index];
      end
      count = rows_after(count, 1);
      live  = next;
    end
    return live;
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
  // Fold terms of the high word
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

  function automatic fold_set_t fold_terms(input row_t value);
    fold_set_t  terms;
    logic [6:0] chunk;
    logic [6:0] inverted;
    logic [2:0] top_chunk;
    logic [2:0] top_inverted;
    terms    = '0;
    terms[0] = {3'b0, value[30:0]};
    for (int index = 0; index < 4; index++) begin
      chunk          = value[31+7*index +: 7];
      inverted       = ~chunk;
      terms[1+index] = fold_row_t'(chunk) << 24;
      for (int copy = 0; copy <= index; copy++) begin
        terms[6+index] = terms[6+index] | (fold_row_t'(inverted) << (7 * copy));
      end
    end
    top_chunk    = value[61:59];
    top_inverted = ~top_chunk;
    terms[5]     = fold_row_t'(top_chunk) << 24;
    for (int copy = 0; copy < 5; copy++) begin
      terms[10] = terms[10] | (fold_row_t'(top_inverted) << (7 * copy));
    end
    terms[11] = FOLD_OFFSET;
    return terms;
  endfunction

  // ==========================================================================
  // Bits that can be one where the pipeline is cut
  // ==========================================================================

  function automatic row_set_t partial_live(input int levels);
    row_set_t live;
    live = '0;
    for (int row = 0; row < ROWS; row++) begin
      live[row] = {{(WIDTH-ROWS){1'b0}}, {ROWS{1'b1}}} << row;
    end
    return live_bits(live, ROWS, levels, WIDTH);
  endfunction

  // Every term bit is a product bit, its complement or a constant.
  function automatic row_set_t fold_live();
    row_set_t  live;
    fold_set_t all_ones;
    fold_set_t all_zeros;
    live      = '0;
    all_ones  = fold_terms('1);
    all_zeros = fold_terms('0);
    for (int row = 0; row < FOLD_ROWS; row++) begin
      live[row] = row_t'(all_ones[row]) | row_t'(all_zeros[row]);
    end
    return live_bits(live, FOLD_ROWS, FOLD_LEVELS, FOLD_WIDTH);
  endfunction

  localparam row_set_t PAIR_LIVE = fold_live();

  // ==========================================================================
  // Partial products and carry-save tree (stages 1 and 2)
  // ==========================================================================

  // The tree is cut after five levels and again at the last pair of rows.

  for (genvar level = 0; level <= TREE_LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(ROWS, level);

    row_t rows [COUNT];
    row_t taken [COUNT];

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
        assign first           = g_level[level-1].taken[3*group];
        assign second          = g_level[level-1].taken[3*group+1];
        assign third           = g_level[level-1].taken[3*group+2];
        assign rows[2*group]   = first ^ second ^ third;
        assign rows[2*group+1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < INPUTS; row++) begin : g_pass
        assign rows[row-GROUPS] = g_level[level-1].taken[row];
      end
    end

    // Only the bits that can be one are registered.
    if (level == FIRST_LEVELS || level == TREE_LEVELS) begin : g_cut
      localparam row_set_t HELD_LIVE = partial_live(level);

      for (genvar row = 0; row < COUNT; row++) begin : g_held
        localparam row_t LIVE = HELD_LIVE[row];
        localparam int   LOW  = lowest_bit(LIVE);
        localparam int   HIGH = highest_bit(LIVE);

        logic [HIGH:LOW] bits;

        always_ff @(posedge clk) begin
          bits <= rows[row][HIGH:LOW];
        end

        assign taken[row] = row_t'(bits) << LOW;
      end
    end else begin : g_through
      assign taken = rows;
    end
  end

  // ==========================================================================
  // Full product (stage 3)
  // ==========================================================================

  row_t full_product;

  always_ff @(posedge clk) begin
    full_product <= g_level[TREE_LEVELS].taken[0] + g_level[TREE_LEVELS].taken[1];
  end

  // ==========================================================================
  // High word folded by 2^31 = 2^24 - 1 mod p (stages 4 and 5)
  // ==========================================================================

  fold_set_t terms;

  assign terms = fold_terms(full_product);

  for (genvar level = 0; level <= FOLD_LEVELS; level++) begin : g_fold_level
    localparam int COUNT = rows_after(FOLD_ROWS, level);

    fold_row_t rows [COUNT];

    if (level == 0) begin : g_terms
      for (genvar row = 0; row < FOLD_ROWS; row++) begin : g_row
        assign rows[row] = terms[row];
      end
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

  fold_row_t pair [2];

  for (genvar row = 0; row < 2; row++) begin : g_pair
    localparam row_t LIVE = PAIR_LIVE[row];
    localparam int   LOW  = lowest_bit(LIVE);
    localparam int   HIGH = highest_bit(LIVE);

    logic [HIGH:LOW] bits;

    always_ff @(posedge clk) begin
      bits <= g_fold_level[FOLD_LEVELS].rows[row][HIGH:LOW];
    end

    assign pair[row] = fold_row_t'(bits) << LOW;
  end

  fold_row_t folded;

  always_ff @(posedge clk) begin
    folded <= pair[0] + pair[1];
  end

  // ==========================================================================
  // Bits 33 to 31 folded and p subtracted once (stage 6)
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
