// ----------------------------------------------------------------------------
// sce_weight_gen.sv  Eq tables, cached products and weight issue
// ----------------------------------------------------------------------------

module sce_weight_gen (
  input  logic             clk,
  input  logic             reset,

  // table load ports
  input  logic             coleq_write,
  input  logic [7:0]       coleq_address,
  input  logic [127:0]     coleq_data,
  input  logic             roweq_write,
  input  logic [5:0]       roweq_address,
  input  logic [255:0]     roweq_data,

  // slot control
  input  logic             slice_start,
  input  logic             slot_shift,
  input  logic             slot_fill,
  input  logic             slot_active,
  input  logic [4:0]       slot_cycle,
  output logic [1:0]       slot_segments,

  // pair record at the head of the translator
  input  logic [1:0]       pair_in_range,
  input  logic [1:0]       pair_opens,
  input  logic [1:0][7:0]  pair_column,
  input  logic [1:0][5:0]  pair_row_high,
  input  logic [1:0][5:0]  pair_row_low,

  // sum-mode requests to the issue stage
  output logic             request_valid,
  output logic [1:0]       request_coefficient,
  output logic [3:0][30:0] request_a,
  output logic [3:1][30:0] request_triple_a,
  output logic [3:0][30:0] request_b,
  output logic [7:0]       request_tag,

  // array results
  input  logic             result_valid,
  input  logic [7:0]       result_tag,
  input  logic [30:0]      result_sum
);

  import sce_pkg::*;

  // Stage 0 holds the pair whose products are issued, stage 2 the pair whose
  // weights are issued, two slots later.
  localparam int STAGES  = 3;
  localparam int PRODUCT = 0;
  localparam int WEIGHT  = 2;

  // 3a is below 3p, and with p = 2^31 - 2^24 + 1 its excess over p or 2p is
  // found from its bits.
  function automatic logic [30:0] reduce_triple(input logic [32:0] a);
    logic [30:0] less_one;
    logic [30:0] less_two;
    logic        over_one;
    logic        over_two;
    less_one = a[30:0] - FIELD_P;
    less_two = a[30:0] - {FIELD_P[29:0], 1'b0};
    over_one = a[32] || a[31] || ((&a[30:24]) && (|a[23:0]));
    over_two = a[32] || ((&a[31:25]) && (|a[24:1]));
    if (over_two) begin
      return less_two;
    end else if (over_one) begin
      return less_one;
    end else begin
      return a[30:0];
    end
  endfunction

  // ==========================================================================
  // Table macros
  // ==========================================================================

  logic         column_read;
  logic [7:0]   column_address;
  logic [127:0] column_read_data;
  logic         row_read;
  logic [5:0]   row_address;
  logic [255:0] row_read_data;

  sce_sram_256x128 u_coleq (
    .clk        (clk),
    .enable     (coleq_write | column_read),
    .write      (coleq_write),
    .address    (coleq_write ? coleq_address : column_address),
    .write_data (coleq_data),
    .read_data  (column_read_data)
  );

  sce_sram_64x256 u_roweq (
    .clk        (clk),
    .enable     (roweq_write | row_read),
    .write      (roweq_write),
    .address    (roweq_write ? roweq_address : row_address),
    .write_data (roweq_data),
    .read_data  (row_read_data)
  );

  // ==========================================================================
  // Pair stages
  // ==========================================================================

  // Every stage keeps what its weights need; the segment fields are read
  // only in stage 0.
  logic [STAGES-1:0]           stage_valid;
  logic [STAGES-1:0][2:0]      stage_pair;
  logic [STAGES-1:0][1:0]      stage_in_range;
  logic [STAGES-1:0][1:0][5:0] stage_row_low;
  logic [STAGES-1:0][1:0][2:0] stage_slot;
  logic [1:0]                  product_opens;
  logic [1:0][7:0]             product_column;
  logic [1:0][5:0]             product_row_high;

  logic [2:0]  last_slot;
  logic [2:0]  fill_count;
  logic [2:0]  first_slot;
  logic [2:0]  second_slot;

  // every segment takes the next product slot
  assign first_slot  = pair_opens[0] ? last_slot + 3'd1 : last_slot;
  assign second_slot = pair_opens[1] ? first_slot + 3'd1 : first_slot;

  always_ff @(posedge clk) begin
    if (reset || slice_start) begin
      stage_valid <= '0;
      last_slot   <= 3'd7;
      fill_count  <= '0;
    end else if (slot_shift) begin
      stage_valid <= {stage_valid[STAGES-2:0], slot_fill};
      if (slot_fill) begin
        last_slot  <= second_slot;
        fill_count <= fill_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_shift) begin
      for (int stage = 1; stage < STAGES; stage++) begin
        stage_pair[stage]     <= stage_pair[stage-1];
        stage_in_range[stage] <= stage_in_range[stage-1];
        stage_row_low[stage]  <= stage_row_low[stage-1];
        stage_slot[stage]     <= stage_slot[stage-1];
      end
      stage_pair[0]     <= fill_count;
      stage_in_range[0] <= slot_fill ? pair_in_range : 2'b00;
      stage_row_low[0]  <= pair_row_low;
      stage_slot[0]     <= {second_slot, first_slot};
      product_opens     <= slot_fill ? pair_opens : 2'b00;
      product_column    <= pair_column;
      product_row_high  <= pair_row_high;
    end
  end

  assign slot_segments = {1'b0, product_opens[0]} + {1'b0, product_opens[1]};

  // ==========================================================================
  // Block reads
  // ==========================================================================

  // A slot holds one four-cycle block for each new product, then one for each
  // weight. Block j reads the column-eq table at slot cycle 4j, the row-eq
  // table a cycle later and issues from 4j+3 to 4j+6.
  logic [2:0] block;
  logic       block_start;
  logic       product_block;
  logic       weight_block;
  logic       product_entry;
  logic       weight_entry;
  logic       weight_in_range;

  assign block           = slot_cycle[4:2];
  assign block_start     = slot_active && (slot_cycle[1:0] == 2'd0);
  assign product_block   = block < {1'b0, slot_segments};
  assign weight_block    = stage_valid[WEIGHT]
                         && ((block == {1'b0, slot_segments})
                          || (block == {1'b0, slot_segments} + 3'd1));
  assign product_entry   = (block == 3'd0) ? !product_opens[0] : 1'b1;
  assign weight_entry    = block != {1'b0, slot_segments};
  assign weight_in_range = stage_in_range[WEIGHT][weight_entry];

  assign column_read    = block_start && product_block;
  assign column_address = product_column[product_entry];

  // block whose tables are being read
  logic       fetch_valid;
  logic       fetch_product;
  logic       fetch_entry;
  logic       fetch_in_range;
  logic [2:0] fetch_slot;
  logic [2:0] fetch_pair;
  logic [5:0] fetch_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= block_start && (product_block || weight_block);
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      fetch_product  <= product_block;
      fetch_entry    <= weight_entry;
      fetch_in_range <= product_block || weight_in_range;
      fetch_slot     <= product_block ? stage_slot[PRODUCT][product_entry]
                                      : stage_slot[WEIGHT][weight_entry];
      fetch_pair     <= stage_pair[WEIGHT];
      fetch_row      <= product_block ? product_row_high[product_entry]
                                      : stage_row_low[WEIGHT][weight_entry];
    end
  end

  assign row_read    = fetch_valid && fetch_in_range;
  assign row_address = fetch_row;

  // cached products
  logic [7:0][3:0][30:0] product_ring;

  always_ff @(posedge clk) begin
    if (result_valid && (result_tag[7:5] == TAG_PRODUCT)) begin
      product_ring[result_tag[4:2]][result_tag[1:0]] <= result_sum;
    end
  end

  // Weights of indices at or past the end are issued with zero operands, so
  // they come back as zero whatever the tables hold.
  logic             pending_valid;
  logic             pending_read;
  logic             pending_product;
  logic             pending_entry;
  logic [2:0]       pending_slot;
  logic [2:0]       pending_pair;
  logic [3:0][30:0] table_a;
  logic [3:0][30:0] table_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_valid <= 1'b0;
      pending_read  <= 1'b0;
    end else begin
      pending_valid <= fetch_valid;
      pending_read  <= row_read;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      pending_product <= fetch_product;
      pending_entry   <= fetch_entry;
      pending_slot    <= fetch_slot;
      pending_pair    <= fetch_pair;
      for (int lane = 0; lane < 4; lane++) begin
        if (fetch_product) begin
          table_a[lane] <= column_read_data[32*lane +: 31];
        end else begin
          table_a[lane] <= fetch_in_range ? product_ring[fetch_slot][lane] : '0;
        end
      end
    end
    if (pending_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!pending_read) begin
          table_b[lane] <= '0;
        end else if (pending_product) begin
          table_b[lane] <= row_read_data[128 + 32*lane +: 31];
        end else begin
          table_b[lane] <= row_read_data[32*lane +: 31];
        end
      end
    end
  end

  // The factor 3 of the wrapped terms is taken on a, in two stages.
  // Coefficient 3 goes out first and needs none, so the triples are ready
  // from the second request of a block.
  logic [3:1][32:0] triple_sum;

  always_ff @(posedge clk) begin
    for (int index = 1; index < 4; index++) begin
      triple_sum[index]       <= {1'b0, table_a[index], 1'b0} + {2'b0, table_a[index]};
      request_triple_a[index] <= reduce_triple(triple_sum[index]);
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic       active;
  logic [1:0] coefficient;
  logic       active_product;
  logic       active_entry;
  logic [2:0] active_slot;
  logic [2:0] active_pair;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      coefficient   <= 2'd3;
    end else if (pending_valid) begin
      active <= 1'b1;
      coefficient   <= 2'd3;
    end else if (active) begin
      active <= coefficient != 2'd0;
      coefficient   <= coefficient - 2'd1;
    end
  end

  // a is held for the whole block while the next block's table data arrives
  always_ff @(posedge clk) begin
    if (pending_valid) begin
      active_product <= pending_product;
      active_entry   <= pending_entry;
      active_slot    <= pending_slot;
      active_pair    <= pending_pair;
      request_a      <= table_a;
    end
  end

  assign request_valid = active;
  assign request_coefficient  = coefficient;
  assign request_b     = table_b;

  always_comb begin
    if (active_product) begin
      request_tag = {TAG_PRODUCT, active_slot, coefficient};
    end else begin
      request_tag = {active_entry ? TAG_WEIGHT_HIGH : TAG_WEIGHT_LOW, active_pair, coefficient};
    end
  end

endmodule
