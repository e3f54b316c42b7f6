// ----------------------------------------------------------------------------
// sce_cmd_handshake.sv  Command request and acknowledge across clocks
// ----------------------------------------------------------------------------

module sce_cmd_handshake (
  // pclk side
  input  logic        pclk,
  input  logic        preset,
  input  logic        req_valid,
  input  logic [1:0]  req_op,
  input  logic [1:0]  req_target,
  input  logic [10:0] req_beats,
  input  logic [8:0]  req_columns,
  output logic        req_pending,
  output logic        reply_valid,
  output logic        reply_aborted,
  output logic [2:0]  reply_verdict,
  output logic [7:0]  reply_latency,
  output logic [31:0] reply_cycles,
  output logic [15:0] reply_dropped,
  output logic        core_in_reset_p,

  // clk side
  input  logic        clk,
  input  logic        reset,
  output logic        cmd_valid,
  output logic [1:0]  cmd_op,
  output logic [1:0]  cmd_target,
  output logic [10:0] cmd_beats,
  output logic [8:0]  cmd_columns,
  input  logic        cmd_done,
  input  logic [2:0]  done_verdict,
  input  logic [7:0]  done_latency,
  input  logic [31:0] done_cycles,
  input  logic [15:0] done_dropped,
  output logic        apb_in_reset_c
);

  typedef enum logic [2:0] {
    ARMING,
    IDLE,
    COMMAND,
    WAIT_DONE,
    ANSWER
  } core_state_t;

  // pclk side
  logic        request;
  logic        acknowledge_seen;
  logic        accept;
  logic [1:0]  held_op;
  logic [1:0]  held_target;
  logic [10:0] held_beats;
  logic [8:0]  held_columns;

  // clk side
  core_state_t core_state;
  core_state_t core_state_next;
  logic        request_seen;
  logic        acknowledge;
  logic        take_request;
  logic        take_answer;
  logic [2:0]  answer_verdict;
  logic [7:0]  answer_latency;
  logic [31:0] answer_cycles;
  logic [15:0] answer_dropped;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // Both synchronizers reset to 1, so after an APB reset the request waits
  // until the real acknowledge and core reset state have come through.
  sce_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  sce_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (pclk),
    .reset (preset),
    .d     (reset),
    .q     (core_in_reset_p)
  );

  assign req_pending = request | acknowledge_seen;
  assign accept      = req_valid & ~req_pending;

  // request line
  always_ff @(posedge pclk) begin
    if (preset) begin
      request       <= 1'b0;
      reply_valid   <= 1'b0;
      reply_aborted <= 1'b0;
    end else begin
      reply_valid   <= 1'b0;
      reply_aborted <= 1'b0;
      if (accept) begin
        request       <= ~core_in_reset_p;
        reply_aborted <= core_in_reset_p;
      end else if (request & acknowledge_seen) begin
        request       <= 1'b0;
        reply_valid   <= 1'b1;
      end else if (request & core_in_reset_p) begin
        request       <= 1'b0;
        reply_aborted <= 1'b1;
      end
    end
  end

  // held command
  always_ff @(posedge pclk) begin
    if (accept) begin
      held_op      <= req_op;
      held_target  <= req_target;
      held_beats   <= req_beats;
      held_columns <= req_columns;
    end
  end

  // reply capture
  always_ff @(posedge pclk) begin
    if (request & acknowledge_seen) begin
      reply_verdict <= answer_verdict;
      reply_latency <= answer_latency;
      reply_cycles  <= answer_cycles;
      reply_dropped <= answer_dropped;
    end
  end

  // ==========================================================================
  // clk side
  // ==========================================================================

  // The request synchronizer resets to 1, so the core must see the line low
  // after its reset before it takes a command.
  sce_sync #(
    .RESET_VALUE (1'b1)
  ) u_req_sync (
    .clk   (clk),
    .reset (reset),
    .d     (request),
    .q     (request_seen)
  );

  sce_sync u_apb_reset_sync (
    .clk   (clk),
    .reset (reset),
    .d     (preset),
    .q     (apb_in_reset_c)
  );

  assign take_request = (core_state == IDLE) & request_seen;
  assign take_answer  = ((core_state == COMMAND) | (core_state == WAIT_DONE)) & cmd_done;

  // next state
  always_comb begin
    core_state_next = core_state;
    case (core_state)
      ARMING: begin
        if (!request_seen) begin
          core_state_next = IDLE;
        end
      end
      IDLE: begin
        if (request_seen) begin
          core_state_next = COMMAND;
        end
      end
      COMMAND: begin
        core_state_next = cmd_done ? ANSWER : WAIT_DONE;
      end
      WAIT_DONE: begin
        if (cmd_done) begin
          core_state_next = ANSWER;
        end
      end
      ANSWER: begin
        if (!request_seen) begin
          core_state_next = IDLE;
        end
      end
      default: begin
        core_state_next = ARMING;
      end
    endcase

    // An APB reset withdraws the request, and an answer still owed must not
    // meet the next one. The core drops its acknowledge and waits for the
    // line to be seen low again.
    if (apb_in_reset_c) begin
      core_state_next = ARMING;
    end
  end

  // state and acknowledge line
  always_ff @(posedge clk) begin
    if (reset) begin
      core_state  <= ARMING;
      acknowledge <= 1'b0;
    end else begin
      core_state  <= core_state_next;
      acknowledge <= (core_state_next == ANSWER);
    end
  end

  assign cmd_valid = (core_state == COMMAND);

  // command capture
  always_ff @(posedge clk) begin
    if (take_request) begin
      cmd_op      <= held_op;
      cmd_target  <= held_target;
      cmd_beats   <= held_beats;
      cmd_columns <= held_columns;
    end
  end

  // held answer
  always_ff @(posedge clk) begin
    if (take_answer) begin
      answer_verdict <= done_verdict;
      answer_latency <= done_latency;
      answer_cycles  <= done_cycles;
      answer_dropped <= done_dropped;
    end
  end

endmodule
