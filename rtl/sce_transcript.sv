// ----------------------------------------------------------------------------
// sce_transcript.sv  Transcript buffers and challenge filter
// ----------------------------------------------------------------------------

module sce_transcript
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // engine
  input  logic         out_valid,
  output logic         out_ready,
  input  logic [127:0] out_data,
  input  logic [1:0]   out_kind,
  output logic         challenge_valid,
  output logic [127:0] challenge_data,

  // counter events
  output logic         round_waiting,
  output logic         out_stalled,
  output logic         g2_shown,
  output logic         final_sent,
  output logic         dropped,

  // transcript port
  input  logic         tr_in_valid,
  output logic         tr_in_ready,
  input  logic [127:0] tr_in_data,
  output logic         tr_out_valid,
  input  logic         tr_out_ready,
  output logic [127:0] tr_out_data,
  output logic         tr_out_last
);

  logic         push;
  logic         pop;
  logic         load_head;
  logic         head_g2;
  logic         second_valid;
  logic [127:0] second_data;
  logic         second_g2;
  logic         second_last;
  logic         in_g2;
  logic         in_last;
  logic         take;
  logic         taken;
  logic [127:0] challenge_beat;

  // Bit 31 of a lane is dropped before the call. With p = 0x7F000001 a
  // value is at least p exactly when bits 30:24 are all ones and bits 23:0
  // are not all zero, and v - p is then bits 23:0 less one.
  function automatic logic [31:0] reduce_lane(input logic [30:0] value);
    logic at_least_p;
    at_least_p = (&value[30:24]) & (|value[23:0]);
    if (at_least_p) begin
      return {8'd0, value[23:0] - 24'd1};
    end
    return {1'b0, value};
  endfunction

  // ==========================================================================
  // Outgoing beats
  // ==========================================================================

  // Two entries: the head drives the port and the second catches a push
  // while the head is held. A push never meets a full second entry. The
  // second entry follows the engine while empty, so tr_out_ready reaches
  // only the head.
  assign out_ready = ~second_valid;
  assign push      = out_valid & out_ready;
  assign pop       = tr_out_valid & tr_out_ready;
  assign load_head = pop | ~tr_out_valid;
  assign in_g2     = (out_kind == BEAT_G2);
  assign in_last   = (out_kind == BEAT_WEIGHT);

  always_ff @(posedge clk) begin
    if (reset) begin
      tr_out_valid <= 1'b0;
      tr_out_last  <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (load_head) begin
        tr_out_valid <= second_valid | push;
        tr_out_last  <= second_valid ? second_last : in_last;
        second_valid <= 1'b0;
      end else if (push) begin
        second_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_head & second_valid) begin
      tr_out_data <= second_data;
      head_g2     <= second_g2;
    end else if (load_head) begin
      tr_out_data <= out_data;
      head_g2     <= in_g2;
    end
    if (!second_valid) begin
      second_data <= out_data;
      second_g2   <= in_g2;
      second_last <= in_last;
    end
  end

  assign out_stalled = tr_out_valid & ~tr_out_ready;
  assign g2_shown    = tr_out_valid & head_g2;
  assign final_sent  = pop & tr_out_last;

  // ==========================================================================
  // Challenges
  // ==========================================================================

  // A round waits from the cycle after its g(2) beat leaves. The first tr_in
  // beat while it waits is the challenge, and every other beat is dropped.
  // Both outcomes are registered to keep tr_in_valid within the port budget.
  assign take = tr_in_valid & tr_in_ready & round_waiting;

  always_ff @(posedge clk) begin
    if (reset) begin
      tr_in_ready     <= 1'b0;
      round_waiting   <= 1'b0;
      taken           <= 1'b0;
      challenge_valid <= 1'b0;
      dropped         <= 1'b0;
    end else begin
      tr_in_ready     <= 1'b1;
      round_waiting   <= (pop & head_g2) | (round_waiting & ~take);
      taken           <= take;
      challenge_valid <= taken;
      dropped         <= tr_in_valid & tr_in_ready & ~round_waiting;
    end
  end

  // The port register loads only while a round waits, so it holds the
  // challenge after the take; reduction follows in the next stage.
  always_ff @(posedge clk) begin
    if (round_waiting) begin
      challenge_beat <= tr_in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      for (int index = 0; index < 4; index++) begin
        challenge_data[32*index +: 32] <= reduce_lane(challenge_beat[32*index +: 31]);
      end
    end
  end

endmodule
