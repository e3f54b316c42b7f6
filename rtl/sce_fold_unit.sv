// ----------------------------------------------------------------------------
// sce_fold_unit.sv  Operand preparation, issue, fold sums and write-back
// ----------------------------------------------------------------------------

module sce_fold_unit (
  input  logic             clk,
  input  logic             reset,

  // pass control
  input  logic             pass_start,
  input  logic [1:0]       pass_kind,
  input  logic [11:0]      pass_pairs,
  input  logic             pair_strobe,
  input  logic [10:0]      pair_index,
  input  logic             pair_last,
  input  logic [12:0]      slice_end,
  output logic             pass_done,

  // challenge of the round
  input  logic             challenge_valid,
  input  logic [127:0]     challenge_data,

  // weight generator requests
  input  logic             weight_request_valid,
  input  logic [1:0]       weight_request_coefficient,
  input  logic [3:0][30:0] weight_request_a,
  input  logic [3:0][30:0] weight_request_b,
  input  logic [3:1][30:0] weight_request_triple_a,
  input  logic [7:0]       weight_request_tag,

  // entry store
  output logic             store_read,
  output logic [10:0]      store_pair,
  input  logic [30:0]      entry_low,
  input  logic [30:0]      entry_high,

  // value buffer
  output logic             value_read_enable,
  output logic [10:0]      value_read_word,
  output logic             value_write_enable,
  output logic [10:0]      value_write_word,
  output logic [127:0]     value_write_data,
  input  logic [127:0]     value_read_data,

  // weight buffer
  output logic             weight_read_enable,
  output logic [10:0]      weight_read_word,
  output logic             weight_write_enable,
  output logic [10:0]      weight_write_word,
  output logic [127:0]     weight_write_data,
  input  logic [127:0]     weight_read_data,

  // multiply array
  output logic             issue_valid,
  output logic             issue_lane_mode,
  output logic [3:0][30:0] issue_a,
  output logic [3:0][30:0] issue_b,
  output logic [7:0]       issue_tag,
  input  logic             issue_ready,
  input  logic             result_valid,
  input  logic             result_lane_mode,
  input  logic [2:0]       result_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  // the top index bit is unused while the ring holds four pairs
  input  logic [2:0]       result_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]       result_coefficient,
  input  logic [30:0]      result_sum,
  input  logic [3:0][30:0] result_lanes,

  // final claim
  output logic [3:0][30:0] final_value,
  output logic [3:0][30:0] final_weight
);

  import sce_pkg::*;

  // The ring keeps each pair's addends (or round-1 weights) until its results
  // return, so it must outlast the array latency at five cycles a pair.
  localparam int RING_BITS  = (ARRAY_LATENCY <= 12) ? 2 : 3;
  localparam int RING_DEPTH = 1 << RING_BITS;

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================

  // With p = 2^31 - 2^24 + 1, a value is at least p when bits 30:24 are all
  // ones and any lower bit is set, so the reductions test bits instead of
  // comparing with constants.
  function automatic logic [30:0] modular_subtract(input logic [30:0] a, input logic [30:0] b);
    logic [30:0] difference;
    logic [30:0] raised;
    difference = a - b;
    raised     = a - b + FIELD_P;
    return (a < b) ? raised : difference;
  endfunction

  // 2a modulo p
  function automatic logic [30:0] double(input logic [30:0] a);
    logic [30:0] twice;
    logic [30:0] less;
    logic        over;
    twice = {a[29:0], 1'b0};
    less  = {a[29:0], 1'b0} - FIELD_P;
    over  = a[30] || ((&a[29:23]) && (|a[22:0]));
    return over ? less : twice;
  endfunction

  // a sum below 2p, modulo p
  function automatic logic [30:0] reduce(input logic [31:0] a);
    logic [30:0] less;
    logic        over;
    less = a[30:0] - FIELD_P;
    over = a[31] || ((&a[30:24]) && (|a[23:0]));
    return over ? less : a[30:0];
  endfunction

  // a sum below 3p, modulo p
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
  // Pass and strobe delays
  // ==========================================================================

  logic [1:0]  pass;
  logic [11:0] pairs;
  logic        first_evaluate;
  logic        first_fold;
  logic        evaluate;
  logic        fold;
  logic        double_words;
  logic        weight_from_value;
  logic        pass_clear;

  // The two word selects drive every difference lane, so they are kept in
  // registers of their own.
  always_ff @(posedge clk) begin
    if (reset) begin
      pass              <= PASS_FIRST_EVALUATE;
      pairs             <= '0;
      double_words      <= 1'b0;
      weight_from_value <= 1'b0;
    end else if (pass_start) begin
      pass              <= pass_kind;
      pairs             <= pass_pairs;
      double_words      <= pass_kind == PASS_EVALUATE;
      weight_from_value <= pass_kind == PASS_FIRST_FOLD;
    end
  end

  // Write counts are cleared a cycle after the start, long before the first
  // write of the pass.
  always_ff @(posedge clk) begin
    if (reset) begin
      pass_clear <= 1'b0;
    end else begin
      pass_clear <= pass_start;
    end
  end

  assign first_evaluate = pass == PASS_FIRST_EVALUATE;
  assign first_fold     = pass == PASS_FIRST_FOLD;
  assign evaluate       = pass == PASS_EVALUATE;
  assign fold           = pass == PASS_FOLD;

  logic [5:1]           strobe_delay;
  logic [10:0]          index_first;
  logic [10:0]          index_second;
  logic [RING_BITS-1:0] slot_third;
  logic [RING_BITS-1:0] slot_fourth;
  logic [RING_BITS-1:0] slot_fifth;
  logic                 last_first;
  logic                 last_second;
  logic                 last_third;

  always_ff @(posedge clk) begin
    if (reset) begin
      strobe_delay <= '0;
    end else begin
      strobe_delay <= {strobe_delay[4:1], pair_strobe};
    end
  end

  always_ff @(posedge clk) begin
    index_first  <= pair_index;
    index_second <= index_first;
    slot_third   <= index_second[RING_BITS-1:0];
    slot_fourth  <= slot_third;
    slot_fifth   <= slot_fourth;
    last_first   <= pair_last;
    last_second  <= last_first;
    last_third   <= last_second;
  end

  // ==========================================================================
  // Reads
  // ==========================================================================

  logic later_round;

  assign later_round = evaluate || fold;
  assign store_read  = pair_strobe && (first_evaluate || first_fold);
  assign store_pair  = pair_index;

  // Later rounds read V[2m], then W[2m] with V[2m+1], then W[2m+1], so that
  // every a operand arrives a cycle ahead of its b operand.
  always_comb begin
    value_read_enable  = (pair_strobe && !first_evaluate) || (strobe_delay[1] && later_round);
    weight_read_enable = (pair_strobe && first_fold) || ((strobe_delay[1] || strobe_delay[2]) && later_round);
    if (first_fold) begin
      value_read_word  = pair_index;
      weight_read_word = pair_index;
    end else begin
      value_read_word  = pair_strobe ? {pair_index[9:0], 1'b0} : {index_first[9:0], 1'b1};
      weight_read_word = strobe_delay[1] ? {index_first[9:0], 1'b0} : {index_second[9:0], 1'b1};
    end
  end

  // ==========================================================================
  // Captures
  // ==========================================================================

  logic [30:0]      entry_first;
  logic [30:0]      entry_second;
  logic [3:0][30:0] word_value;
  logic [3:0][30:0] word_weight;
  logic [3:0][30:0] second_value;
  logic [3:0][30:0] second_weight;
  logic             weight_capture;

  // entries at and past the end of the slice read as zero
  always_ff @(posedge clk) begin
    if (strobe_delay[2] && (first_evaluate || first_fold)) begin
      entry_first  <= ({1'b0, index_second, 1'b0} < slice_end) ? entry_low : '0;
      entry_second <= ({1'b0, index_second, 1'b1} < slice_end) ? entry_high : '0;
    end
  end

  assign weight_capture = (strobe_delay[2] && first_fold) || (strobe_delay[3] && later_round);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe_delay[2] && !first_evaluate) begin
        word_value[lane] <= value_read_data[32*lane +: 31];
      end
      if (weight_capture) begin
        word_weight[lane] <= weight_read_data[32*lane +: 31];
      end
      if (strobe_delay[3] && later_round) begin
        second_value[lane] <= value_read_data[32*lane +: 31];
      end
      if (strobe_delay[4] && later_round) begin
        second_weight[lane] <= weight_read_data[32*lane +: 31];
      end
    end
  end

  // ==========================================================================
  // Differences
  // ==========================================================================

  // Each difference takes two stages: the minuend is doubled where g(2)
  // needs it, then the subtrahend is taken off.
  logic [30:0]      entry_scaled;
  logic [30:0]      entry_difference;
  logic             entry_late;
  logic [3:0][30:0] scaled_value;
  logic [3:0][30:0] scaled_weight;
  logic [3:0][30:0] difference_value;
  logic [3:0][30:0] difference_weight;
  logic [3:0][30:0] weight_minuend;
  logic             value_early;
  logic             value_late;
  logic             weight_early;
  logic             weight_late;

  // 2q1 - q0 for the evaluation, q1 - q0 for the fold
  always_ff @(posedge clk) begin
    if (strobe_delay[3] && (first_evaluate || first_fold)) begin
      entry_scaled <= first_evaluate ? double(entry_second) : entry_second;
    end
    if (entry_late) begin
      entry_difference <= modular_subtract(entry_scaled, entry_first);
    end
  end

  // Round 1 reads w1 from the value buffer and w0 from the weight buffer.
  assign weight_minuend = weight_from_value ? word_value : second_weight;
  assign value_early    = strobe_delay[4] && later_round;
  assign weight_early   = (strobe_delay[3] && first_fold) || (strobe_delay[5] && later_round);

  always_ff @(posedge clk) begin
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      if (value_early) begin
        scaled_value[coefficient] <= double_words ? double(second_value[coefficient]) : second_value[coefficient];
      end
      if (weight_early) begin
        scaled_weight[coefficient] <= double_words ? double(weight_minuend[coefficient]) : weight_minuend[coefficient];
      end
      if (value_late) begin
        difference_value[coefficient] <= modular_subtract(scaled_value[coefficient], word_value[coefficient]);
      end
      if (weight_late) begin
        difference_weight[coefficient] <= modular_subtract(scaled_weight[coefficient], word_weight[coefficient]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_late  <= 1'b0;
      value_late  <= 1'b0;
      weight_late <= 1'b0;
    end else begin
      entry_late  <= strobe_delay[3] && (first_evaluate || first_fold);
      value_late  <= value_early;
      weight_late <= weight_early;
    end
  end

  // ==========================================================================
  // Tripled a operands
  // ==========================================================================

  // Sum-mode products take the factor 3 of the wrapped terms on a. The
  // coefficients go out 3 first, which needs none, so the triples may lag
  // their operand by two stages. Folds take the challenge as a; g(0) takes
  // v0 and g(2) takes 2v1 - v0, which is switched in once g(0) has its last
  // triple in the pipeline.
  logic [3:0][30:0] challenge;
  logic             triple_from_difference;
  logic [3:1][30:0] triple_source;
  logic [3:1][32:0] triple_sum;
  logic [3:1][30:0] own_triple_a;

  always_ff @(posedge clk) begin
    if (challenge_valid) begin
      for (int lane = 0; lane < 4; lane++) begin
        challenge[lane] <= challenge_data[32*lane +: 31];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || strobe_delay[2]) begin
      triple_from_difference <= 1'b0;
    end else if (strobe_delay[5]) begin
      triple_from_difference <= 1'b1;
    end
  end

  always_comb begin
    for (int index = 1; index < 4; index++) begin
      if (!evaluate) begin
        triple_source[index] = challenge[index];
      end else if (triple_from_difference) begin
        triple_source[index] = difference_value[index];
      end else begin
        triple_source[index] = word_value[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 1; index < 4; index++) begin
      triple_sum[index]   <= {1'b0, triple_source[index], 1'b0} + {2'b0, triple_source[index]};
      own_triple_a[index] <= reduce_triple(triple_sum[index]);
    end
  end

  // ==========================================================================
  // Pair ring
  // ==========================================================================

  logic [RING_DEPTH-1:0][3:0][30:0] ring_x;
  logic [RING_DEPTH-1:0][3:0][30:0] ring_y;
  logic                             ring_capture;

  assign ring_capture = strobe_delay[4] && (first_fold || fold);

  // ==========================================================================
  // Request bursts
  // ==========================================================================

  logic                 burst_load;
  logic [RING_BITS-1:0] burst_load_slot;
  logic                 burst_load_last;
  logic                 burst_active;
  logic [2:0]           burst_step;
  logic [2:0]           burst_end;
  logic [RING_BITS-1:0] burst_slot;
  logic                 burst_last;

  // A burst starts one cycle after its load, when its first operand is ready.
  always_comb begin
    case (pass)
      PASS_FIRST_EVALUATE: begin
        burst_load      = strobe_delay[3];
        burst_load_slot = slot_third;
        burst_load_last = last_third;
        burst_end       = 3'd1;
      end
      PASS_FIRST_FOLD: begin
        burst_load      = strobe_delay[4];
        burst_load_slot = slot_fourth;
        burst_load_last = 1'b0;
        burst_end       = 3'd4;
      end
      PASS_EVALUATE: begin
        burst_load      = strobe_delay[3];
        burst_load_slot = slot_third;
        burst_load_last = last_third;
        burst_end       = 3'd7;
      end
      default: begin
        burst_load      = strobe_delay[5];
        burst_load_slot = slot_fifth;
        burst_load_last = 1'b0;
        burst_end       = 3'd7;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      burst_active <= 1'b0;
      burst_step   <= '0;
    end else if (burst_load) begin
      burst_active <= 1'b1;
      burst_step   <= '0;
    end else if (burst_active) begin
      burst_active <= burst_step != burst_end;
      burst_step   <= burst_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (burst_load) begin
      burst_slot <= burst_load_slot;
      burst_last <= burst_load_last;
    end
  end

  logic             own_lane_mode;
  logic [1:0]       own_coefficient;
  logic [3:0][30:0] own_a;
  logic [3:0][30:0] own_b;
  logic [7:0]       own_tag;
  logic [2:0]       own_slot;

  assign own_slot = 3'(burst_slot);

  // Sum-mode products go out coefficient 3 first.
  always_comb begin
    own_lane_mode = 1'b0;
    own_coefficient      = 2'd3 - burst_step[1:0];
    own_a         = challenge;
    own_b         = difference_value;
    own_tag       = '0;
    case (pass)
      PASS_FIRST_EVALUATE: begin
        own_lane_mode = 1'b1;
        if (burst_step[0]) begin
          own_a   = {93'b0, entry_difference};
          own_b   = ring_y[burst_slot];
          own_tag = {TAG_G2, burst_last, 4'b0};
        end else begin
          own_a   = {93'b0, entry_first};
          own_b   = ring_x[burst_slot];
          own_tag = {TAG_G0, burst_last, 4'b0};
        end
      end
      PASS_FIRST_FOLD: begin
        if (burst_step[2]) begin
          own_lane_mode = 1'b1;
          own_a         = {93'b0, entry_difference};
          own_b         = challenge;
          own_tag       = {TAG_FOLD_VALUE, own_slot, 2'd0};
        end else begin
          own_b   = difference_weight;
          own_tag = {TAG_FOLD_WEIGHT, own_slot, own_coefficient};
        end
      end
      PASS_EVALUATE: begin
        if (burst_step[2]) begin
          own_a   = difference_value;
          own_b   = difference_weight;
          own_tag = {TAG_G2, burst_last, 2'b0, own_coefficient};
        end else begin
          own_a   = word_value;
          own_b   = word_weight;
          own_tag = {TAG_G0, burst_last, 2'b0, own_coefficient};
        end
      end
      default: begin
        if (burst_step[2]) begin
          own_b   = difference_weight;
          own_tag = {TAG_FOLD_WEIGHT, own_slot, own_coefficient};
        end else begin
          own_tag = {TAG_FOLD_VALUE, own_slot, own_coefficient};
        end
      end
    endcase
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic             request_valid;
  logic             request_lane_mode;
  logic [1:0]       request_coefficient;
  logic [3:0][30:0] request_a;
  logic [3:1][30:0] request_triple_a;
  logic [3:0][30:0] request_b;
  logic [7:0]       request_tag;
  logic [3:0][30:0] lane_a;
  logic [3:0][30:0] lane_b;

  always_comb begin
    request_valid = weight_request_valid || burst_active;
    if (weight_request_valid) begin
      request_lane_mode = 1'b0;
      request_coefficient      = weight_request_coefficient;
      request_a         = weight_request_a;
      request_triple_a  = weight_request_triple_a;
      request_b         = weight_request_b;
      request_tag       = weight_request_tag;
    end else begin
      request_lane_mode = own_lane_mode;
      request_coefficient      = own_coefficient;
      request_a         = own_a;
      request_triple_a  = own_triple_a;
      request_b         = own_b;
      request_tag       = own_tag;
    end
  end

  // Coefficient k takes lane i as a_i b_(k-i), or as 3 a_i b_(k-i+4) past the
  // wrap, so only a_1 to a_3 are ever tripled.
  always_comb begin
    lane_a[0] = request_a[0];
    lane_b[0] = request_lane_mode ? request_b[0] : request_b[request_coefficient];
    for (int lane = 1; lane < 4; lane++) begin
      if (request_lane_mode) begin
        lane_a[lane] = request_a[0];
        lane_b[lane] = request_b[lane];
      end else begin
        lane_a[lane] = (2'(lane) <= request_coefficient) ? request_a[lane] : request_triple_a[lane];
        lane_b[lane] = request_b[request_coefficient - 2'(lane)];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      issue_lane_mode <= request_lane_mode;
      issue_a         <= lane_a;
      issue_b         <= lane_b;
      issue_tag       <= request_tag;
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================

  // A result and its addend are registered first, then summed, then reduced.
  // A round-1 weight takes a zero addend, so it passes the adders unchanged.
  logic                 result_ours;
  logic [RING_BITS-1:0] result_slot;
  logic                 late_valid;
  logic [2:0]           late_kind;
  logic [RING_BITS-1:0] late_slot;
  logic [1:0]           late_coefficient;
  logic                 late_lane_mode;
  logic [3:0][30:0]     late_augend;
  logic [3:0][30:0]     late_x;
  logic [30:0]          late_y;
  logic [30:0]          late_x_coefficient;
  logic [30:0]          late_double;

  assign result_ours = result_valid && ((result_kind == TAG_WEIGHT_LOW) || (result_kind == TAG_WEIGHT_HIGH)
                                     || (result_kind == TAG_FOLD_VALUE) || (result_kind == TAG_FOLD_WEIGHT));
  assign result_slot = result_index[RING_BITS-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= result_ours;
    end
  end

  always_ff @(posedge clk) begin
    if (result_ours) begin
      late_kind      <= result_kind;
      late_slot      <= result_slot;
      late_coefficient      <= result_coefficient;
      late_lane_mode <= result_lane_mode;
      for (int lane = 0; lane < 4; lane++) begin
        late_augend[lane] <= result_lane_mode ? result_lanes[lane] : result_sum;
        late_x[lane]      <= (result_kind == TAG_FOLD_VALUE) ? ring_x[result_slot][lane] : '0;
      end
      late_y      <= (result_kind == TAG_FOLD_WEIGHT) ? ring_y[result_slot][result_coefficient] : '0;
      late_x_coefficient <= ring_x[result_slot][result_coefficient];
      late_double <= double(result_sum);
    end
  end

  // raw sums
  logic             sum_value_valid;
  logic             sum_weight_valid;
  logic [1:0]       sum_coefficient;
  logic             sum_lane_mode;
  logic [3:0][31:0] sum_value;
  logic [31:0]      sum_weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_value_valid  <= 1'b0;
      sum_weight_valid <= 1'b0;
    end else begin
      sum_value_valid  <= late_valid && ((late_kind == TAG_FOLD_VALUE) || (late_kind == TAG_WEIGHT_HIGH));
      sum_weight_valid <= late_valid && ((late_kind == TAG_FOLD_WEIGHT) || (late_kind == TAG_WEIGHT_LOW));
    end
  end

  always_ff @(posedge clk) begin
    if (late_valid) begin
      sum_coefficient      <= late_coefficient;
      sum_lane_mode <= late_lane_mode;
      for (int lane = 0; lane < 4; lane++) begin
        sum_value[lane] <= {1'b0, late_augend[lane]} + {1'b0, late_x[lane]};
      end
      sum_weight <= {1'b0, late_augend[0]} + {1'b0, late_y};
    end
  end

  // reduced words
  logic             value_complete;
  logic             weight_complete;
  logic [3:0][30:0] value_data;
  logic [3:0][30:0] weight_data;

  assign value_complete  = sum_value_valid && (sum_lane_mode || (sum_coefficient == 2'd0));
  assign weight_complete = sum_weight_valid && (sum_coefficient == 2'd0);

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (sum_value_valid && (sum_lane_mode || (sum_coefficient == 2'(lane)))) begin
        value_data[lane] <= reduce(sum_value[lane]);
      end
      if (sum_weight_valid && (sum_coefficient == 2'(lane))) begin
        weight_data[lane] <= reduce(sum_weight);
      end
    end
  end

  assign final_value  = value_data;
  assign final_weight = weight_data;

  // fold addends, or round-1 weights w0 and 2w1 - w0
  always_ff @(posedge clk) begin
    if (ring_capture) begin
      ring_x[slot_fourth] <= first_fold ? {93'b0, entry_first} : word_value;
      ring_y[slot_fourth] <= word_weight;
    end
    if (late_valid && (late_kind == TAG_WEIGHT_LOW)) begin
      ring_x[late_slot][late_coefficient] <= late_augend[0];
    end
    if (late_valid && (late_kind == TAG_WEIGHT_HIGH)) begin
      ring_y[late_slot][late_coefficient] <= modular_subtract(late_double, late_x_coefficient);
    end
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic        value_pending;
  logic        weight_pending;
  logic [11:0] value_count;
  logic [11:0] weight_count;
  logic        reported;

  // A finished word waits while its buffer reads, at most two cycles.
  assign value_write_enable  = value_pending && !value_read_enable;
  assign weight_write_enable = weight_pending && !weight_read_enable;
  assign value_write_word    = value_count[10:0];
  assign weight_write_word   = weight_count[10:0];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      value_write_data[32*lane +: 32]  = {1'b0, value_data[lane]};
      weight_write_data[32*lane +: 32] = {1'b0, weight_data[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset || pass_clear) begin
      value_pending  <= 1'b0;
      weight_pending <= 1'b0;
      value_count    <= '0;
      weight_count   <= '0;
      reported       <= 1'b0;
      pass_done      <= 1'b0;
    end else begin
      if (value_complete) begin
        value_pending <= 1'b1;
      end else if (value_write_enable) begin
        value_pending <= 1'b0;
      end
      if (weight_complete) begin
        weight_pending <= 1'b1;
      end else if (weight_write_enable) begin
        weight_pending <= 1'b0;
      end
      if (value_write_enable) begin
        value_count <= value_count + 12'd1;
      end
      if (weight_write_enable) begin
        weight_count <= weight_count + 12'd1;
      end
      pass_done <= !reported && !evaluate && (pairs != 12'd0)
                 && (value_count == pairs) && (weight_count == pairs);
      if ((value_count == pairs) && (weight_count == pairs)) begin
        reported <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(weight_request_valid && burst_active))
        else $error("two requests in one cycle");
      assert (!(issue_valid && !issue_ready))
        else $error("issue while the array is not ready");
      assert (!(sum_value_valid && value_pending && !value_write_enable))
        else $error("value result overtakes a pending write");
      assert (!(sum_weight_valid && weight_pending && !weight_write_enable))
        else $error("weight result overtakes a pending write");
    end
  end

endmodule
