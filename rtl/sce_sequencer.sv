// ----------------------------------------------------------------------------
// sce_sequencer.sv  Commands, passes, rounds and counters
// ----------------------------------------------------------------------------

module sce_sequencer (
  input  logic        clk,
  input  logic        reset,

  // commands
  input  logic        cmd_valid,
  input  logic [1:0]  cmd_op,
  input  logic [1:0]  cmd_target,
  input  logic [10:0] cmd_beats,
  input  logic [8:0]  cmd_columns,
  output logic        cmd_done,
  output logic [2:0]  done_verdict,
  output logic [7:0]  done_latency,
  output logic [31:0] done_cycles,
  output logic [15:0] done_dropped,

  // load unit
  output logic        load_start,
  output logic [1:0]  load_target,
  output logic [10:0] load_beats,
  output logic [3:0]  lock,
  input  logic        load_active,
  input  logic [3:0]  target_valid,
  input  logic        offset_error,
  input  logic [6:0]  prefix_beats,

  // status
  output logic        busy,
  output logic        busy_status,

  // translator
  output logic        walk_start,
  output logic [8:0]  slice_columns,
  output logic        pair_pop,

  // weight generator
  output logic        slice_start,
  output logic        slot_shift,
  output logic        slot_fill,
  output logic        slot_active,
  output logic [4:0]  slot_cycle,
  input  logic [1:0]  slot_segments,

  // fold unit
  output logic        pass_start,
  output logic [1:0]  pass_kind,
  output logic [11:0] pass_pairs,
  output logic        pair_strobe,
  output logic [10:0] pair_index,
  output logic        pair_last,
  input  logic        pass_done,

  // round accumulators
  output logic        accum_clear,
  input  logic        send_g0,
  input  logic        send_g2,

  // transcript
  output logic        out_valid,
  output logic [1:0]  out_kind,
  input  logic        out_ready,
  input  logic        challenge_valid,
  input  logic        round_waiting,
  input  logic        out_stalled,
  input  logic        g2_shown,
  input  logic        final_sent,
  input  logic        dropped
);

  import sce_pkg::*;

  // ==========================================================================
  // States and schedule
  // ==========================================================================

  localparam logic [3:0] STATE_IDLE           = 4'd0;
  localparam logic [3:0] STATE_STARTUP        = 4'd1;
  localparam logic [3:0] STATE_FIRST_SLOTS    = 4'd2;
  localparam logic [3:0] STATE_EVALUATE       = 4'd3;
  localparam logic [3:0] STATE_EVALUATE_DRAIN = 4'd4;
  localparam logic [3:0] STATE_CHALLENGE      = 4'd5;
  localparam logic [3:0] STATE_FOLD           = 4'd6;
  localparam logic [3:0] STATE_FOLD_DRAIN     = 4'd7;
  localparam logic [3:0] STATE_FINAL_VALUE    = 4'd8;
  localparam logic [3:0] STATE_FINAL_WEIGHT   = 4'd9;
  localparam logic [3:0] STATE_FINAL_WAIT     = 4'd10;

  // The translator needs eight cycles for its first pair record when the
  // first two columns hold one row each.
  localparam logic [3:0]  STARTUP_LAST  = 4'd8;

  // Round 1 runs four slots ahead for the cached products, so its slot index
  // goes past the last pair by four.
  localparam int          AHEAD_SLOTS   = 4;
  localparam logic [11:0] LAST_PAIR     = 12'd2047;
  localparam logic [11:0] LAST_SLOT     = LAST_PAIR + 12'(AHEAD_SLOTS);
  localparam logic [3:0]  LAST_ROUND    = 4'd12;

  logic [3:0]  state;
  logic [3:0]  round;
  logic [11:0] slot_index;
  logic [4:0]  slot_length;
  logic [3:0]  startup_count;
  logic [10:0] pair;
  logic [11:0] pairs;
  logic [2:0]  pair_cycle;
  logic [2:0]  pair_period_last;
  logic        running;
  logic        locked;
  logic        more_pairs;

  // ==========================================================================
  // Commands
  // ==========================================================================

  // The command is registered as it arrives, judged from the core's state in
  // the next cycle, and answered and carried out in the cycle after.
  logic        command_valid;
  logic [1:0]  command_op;
  logic [1:0]  command_target;
  logic [10:0] command_beats;
  logic [8:0]  command_columns;

  always_ff @(posedge clk) begin
    if (reset) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid) begin
      command_op      <= cmd_op;
      command_target  <= cmd_target;
      command_beats   <= cmd_beats;
      command_columns <= cmd_columns;
    end
  end

  logic [10:0] beats_limit;
  logic        beats_bad;
  logic        columns_bad;
  logic [2:0]  verdict;
  logic        start_accept;
  logic        load_accept;

  always_comb begin
    case (command_target)
      TARGET_STORE: beats_limit = 11'd1024;
      TARGET_COLEQ: beats_limit = 11'd256;
      TARGET_ROWEQ: beats_limit = 11'd128;
      default:      beats_limit = 11'd64;
    endcase
  end

  assign beats_bad   = (command_beats == 11'd0) || (command_beats > beats_limit);
  assign columns_bad = (command_columns == 9'd0) || (command_columns > 9'd256)
                     || (command_columns > {prefix_beats, 2'b00});

  // reasons in the order they are checked
  always_comb begin
    verdict = VERDICT_ACCEPTED;
    if (command_op == OP_LOAD) begin
      if (beats_bad) begin
        verdict = VERDICT_BAD_LOAD;
      end else if (load_active) begin
        verdict = VERDICT_LOAD_ACTIVE;
      end
    end else if (command_op == OP_START) begin
      if (load_active) begin
        verdict = VERDICT_LOAD_ACTIVE;
      end else if (running) begin
        verdict = VERDICT_BUSY;
      end else if (offset_error) begin
        verdict = VERDICT_OFFSET_ERROR;
      end else if (target_valid != 4'b1111) begin
        verdict = VERDICT_NOT_VALID;
      end else if (columns_bad) begin
        verdict = VERDICT_BAD_COLUMNS;
      end
    end
  end

  logic        judged;
  logic [1:0]  judged_op;
  logic [7:0]  latency_max;
  logic [31:0] cycles;
  logic [15:0] dropped_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      judged     <= 1'b0;
      load_start <= 1'b0;
    end else begin
      judged     <= command_valid;
      load_start <= load_accept;
    end
  end

  // verdict and figures of the cycle that judges the command
  always_ff @(posedge clk) begin
    if (command_valid) begin
      judged_op    <= command_op;
      done_verdict <= verdict;
      done_latency <= latency_max;
      done_cycles  <= cycles;
      done_dropped <= dropped_count;
      load_target  <= command_target;
      load_beats   <= command_beats;
    end
  end

  assign cmd_done     = judged;
  assign start_accept = judged && (judged_op == OP_START) && (done_verdict == VERDICT_ACCEPTED);
  assign load_accept  = judged && (judged_op == OP_LOAD) && (done_verdict == VERDICT_ACCEPTED);

  // ==========================================================================
  // Slice control
  // ==========================================================================

  logic first_slot_end;
  logic pair_end;
  logic slot_strobe;

  assign running          = state != STATE_IDLE;
  assign slot_length      = 5'd10 + {1'b0, slot_segments, 2'b00};
  assign first_slot_end   = slot_cycle == slot_length - 5'd1;
  assign slot_strobe      = slot_cycle == slot_length - 5'd4;
  assign pair_period_last = (round == 4'd1) ? 3'd4 : 3'd7;
  assign pair_end         = pair_cycle == pair_period_last;
  assign more_pairs       = {1'b0, pair} != pairs - 12'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= STATE_IDLE;
      round         <= 4'd1;
      slot_index    <= '0;
      slot_cycle    <= '0;
      startup_count <= '0;
      pair          <= '0;
      pair_cycle    <= '0;
      locked        <= 1'b0;
      slice_columns <= '0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_accept) begin
            state         <= STATE_STARTUP;
            round         <= 4'd1;
            startup_count <= '0;
            locked        <= 1'b1;
            slice_columns <= command_columns;
          end
        end
        STATE_STARTUP: begin
          startup_count <= startup_count + 4'd1;
          if (startup_count == STARTUP_LAST) begin
            state      <= STATE_FIRST_SLOTS;
            slot_index <= '0;
            slot_cycle <= '0;
          end
        end
        STATE_FIRST_SLOTS: begin
          if (first_slot_end) begin
            slot_cycle <= '0;
            slot_index <= slot_index + 12'd1;
            if (slot_index == LAST_SLOT) begin
              state <= STATE_EVALUATE_DRAIN;
            end
          end else begin
            slot_cycle <= slot_cycle + 5'd1;
          end
        end
        STATE_EVALUATE: begin
          pair_cycle <= pair_cycle + 3'd1;
          if (pair_end) begin
            pair_cycle <= '0;
            pair       <= pair + 11'd1;
            if (!more_pairs) begin
              state <= STATE_EVALUATE_DRAIN;
            end
          end
        end
        STATE_EVALUATE_DRAIN: begin
          if (send_g2) begin
            state <= STATE_CHALLENGE;
          end
        end
        STATE_CHALLENGE: begin
          if (challenge_valid) begin
            state      <= STATE_FOLD;
            pair       <= '0;
            pair_cycle <= '0;
          end
        end
        STATE_FOLD: begin
          pair_cycle <= pair_cycle + 3'd1;
          if (pair_end) begin
            pair_cycle <= '0;
            pair       <= pair + 11'd1;
            if (!more_pairs) begin
              state <= STATE_FOLD_DRAIN;
            end
          end
        end
        STATE_FOLD_DRAIN: begin
          if (pass_done) begin
            if (round == 4'd1) begin
              locked <= 1'b0;
            end
            if (round == LAST_ROUND) begin
              state <= STATE_FINAL_VALUE;
            end else begin
              state      <= STATE_EVALUATE;
              round      <= round + 4'd1;
              pair       <= '0;
              pair_cycle <= '0;
            end
          end
        end
        STATE_FINAL_VALUE: begin
          state <= STATE_FINAL_WEIGHT;
        end
        STATE_FINAL_WEIGHT: begin
          state <= STATE_FINAL_WAIT;
        end
        default: begin
          if (final_sent) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // pairs of the current round, or of the next one at a fold's end
  always_comb begin
    if (state == STATE_FOLD_DRAIN) begin
      pass_pairs = 12'd2048 >> round;
    end else begin
      pass_pairs = 12'd2048 >> (round - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pairs <= '0;
    end else if (pass_start) begin
      pairs <= pass_pairs;
    end
  end

  // ==========================================================================
  // Unit strobes
  // ==========================================================================

  logic slice_begin;
  logic startup_last;
  logic fold_begin;
  logic evaluate_begin;

  // first cycle of a slice, from a register since it clears the units
  always_ff @(posedge clk) begin
    if (reset) begin
      slice_begin <= 1'b0;
    end else begin
      slice_begin <= start_accept;
    end
  end

  assign startup_last   = (state == STATE_STARTUP) && (startup_count == STARTUP_LAST);
  assign fold_begin     = (state == STATE_CHALLENGE) && challenge_valid;
  assign evaluate_begin = (state == STATE_FOLD_DRAIN) && pass_done && (round != LAST_ROUND);

  assign walk_start  = slice_begin;
  assign slice_start = slice_begin;
  assign accum_clear = slice_begin || evaluate_begin;

  // round 1 slots: products of pair u, weights of pair u-2, entries of pair u-4
  assign slot_active = state == STATE_FIRST_SLOTS;
  assign slot_shift  = startup_last || (slot_active && first_slot_end);
  assign slot_fill   = startup_last || (slot_index < LAST_PAIR);
  assign pair_pop    = slot_shift && slot_fill;

  always_comb begin
    pass_start = slice_begin || fold_begin || evaluate_begin;
    if (slice_begin) begin
      pass_kind = PASS_FIRST_EVALUATE;
    end else if (fold_begin) begin
      pass_kind = (round == 4'd1) ? PASS_FIRST_FOLD : PASS_FOLD;
    end else begin
      pass_kind = PASS_EVALUATE;
    end
  end

  // Pair strobes leave registers, since they reach the buffer and store
  // macros. Each is decided in the cycle before.
  logic        strobe_next;
  logic [10:0] index_next;
  logic        last_next;

  always_comb begin
    strobe_next = 1'b0;
    index_next  = pair + 11'd1;
    last_next   = {1'b0, pair} + 12'd2 == pairs;
    if (slot_active) begin
      strobe_next = slot_strobe && (slot_index >= 12'(AHEAD_SLOTS));
      index_next  = 11'(slot_index - 12'(AHEAD_SLOTS));
      last_next   = slot_index == LAST_SLOT;
    end else if (fold_begin || evaluate_begin) begin
      strobe_next = 1'b1;
      index_next  = '0;
      last_next   = pass_pairs == 12'd1;
    end else if ((state == STATE_EVALUATE) || (state == STATE_FOLD)) begin
      strobe_next = pair_end && more_pairs;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_strobe <= 1'b0;
      pair_index  <= '0;
      pair_last   <= 1'b0;
    end else begin
      pair_strobe <= strobe_next;
      pair_index  <= index_next;
      pair_last   <= last_next;
    end
  end

  assign lock = {4{locked}};
  assign busy = running;

  // BUSY crosses to the APB side from one flop, never from the state decode
  always_ff @(posedge clk) begin
    if (reset) begin
      busy_status <= 1'b0;
    end else begin
      busy_status <= running;
    end
  end

  // ==========================================================================
  // Transcript beats
  // ==========================================================================

  assign out_valid = send_g0 || send_g2
                   || (state == STATE_FINAL_VALUE) || (state == STATE_FINAL_WEIGHT);

  always_comb begin
    if (send_g0) begin
      out_kind = BEAT_G0;
    end else if (send_g2) begin
      out_kind = BEAT_G2;
    end else if (state == STATE_FINAL_VALUE) begin
      out_kind = BEAT_VALUE;
    end else begin
      out_kind = BEAT_WEIGHT;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  // The evaluation latency runs from the cycle after a round's last memory
  // read: the entry read of the last pair in round 1, and later the weight
  // buffer read two cycles after the last strobe. Counter events are
  // registered first, because out_stalled follows tr_out_ready from its
  // port, so both counters run one cycle behind.
  logic       latency_arm;
  logic [1:0] final_read;
  logic       arm_delayed;
  logic       shown_delayed;
  logic       stalled_delayed;
  logic       counting;
  logic       latency_armed;
  logic [7:0] latency_count;

  assign latency_arm = (slot_active && pair_strobe && pair_last) || final_read[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      final_read      <= '0;
      arm_delayed     <= 1'b0;
      shown_delayed   <= 1'b0;
      stalled_delayed <= 1'b0;
      counting        <= 1'b0;
    end else begin
      final_read      <= {final_read[0], pair_strobe && pair_last && (state == STATE_EVALUATE)};
      arm_delayed     <= latency_arm;
      shown_delayed   <= g2_shown;
      stalled_delayed <= out_stalled;
      counting        <= running && !round_waiting && !out_stalled;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      latency_armed <= 1'b0;
      latency_count <= '0;
      latency_max   <= '0;
    end else begin
      if (arm_delayed) begin
        latency_armed <= 1'b1;
        latency_count <= '0;
      end else if (latency_armed) begin
        if (shown_delayed) begin
          latency_armed <= 1'b0;
          if (latency_count > latency_max) begin
            latency_max <= latency_count;
          end
        end else if (!stalled_delayed && (latency_count != 8'hFF)) begin
          latency_count <= latency_count + 8'd1;
        end
      end
      if (slice_begin) begin
        latency_max <= '0;
      end
    end
  end

  // Slice cycles, less challenge waits and output stalls. The upper half
  // steps when the lower half wraps, which a flag registered a cycle ahead
  // tells, so no carry runs through both halves.
  logic low_full;

  always_ff @(posedge clk) begin
    if (reset || slice_begin) begin
      cycles   <= '0;
      low_full <= 1'b0;
    end else begin
      low_full <= counting ? (cycles[15:0] == 16'hFFFE) : (cycles[15:0] == 16'hFFFF);
      if (counting) begin
        cycles[15:0] <= cycles[15:0] + 16'd1;
        if (low_full) begin
          cycles[31:16] <= cycles[31:16] + 16'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_count <= '0;
    end else if (dropped) begin
      dropped_count <= dropped_count + 16'd1;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(out_valid && !out_ready))
        else $error("transcript beat pushed without room");
    end
  end

endmodule
