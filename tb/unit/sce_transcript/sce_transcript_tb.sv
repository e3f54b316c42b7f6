// ----------------------------------------------------------------------------
// sce_transcript_tb.sv  Unit testbench of the transcript unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sce_transcript_tb;

  import sce_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk   = 1'b0;
  logic rst_n = 1'b0;
  logic reset;

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  sce_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         out_valid = 1'b0;
  logic         out_ready;
  logic [127:0] out_data  = '0;
  logic [1:0]   out_kind  = '0;
  logic         challenge_valid;
  logic [127:0] challenge_data;
  logic         round_waiting;
  logic         out_stalled;
  logic         g2_shown;
  logic         final_sent;
  logic         dropped;
  logic         tr_in_valid  = 1'b0;
  logic         tr_in_ready;
  logic [127:0] tr_in_data   = '0;
  logic         tr_out_valid;
  logic         tr_out_ready = 1'b0;
  logic [127:0] tr_out_data;
  logic         tr_out_last;

  sce_transcript dut (.*);

  // ==========================================================================
  // Reference
  // ==========================================================================

  int errors = 0;

  function automatic logic [31:0] reduce(input logic [31:0] value);
    logic [30:0] low;
    low = value[30:0];
    if (low >= FIELD_P) begin
      low = low - FIELD_P;
    end
    return {1'b0, low};
  endfunction

  function automatic logic [127:0] reduce_beat(input logic [127:0] beat);
    logic [127:0] result;
    for (int lane = 0; lane < 4; lane++) begin
      result[32*lane +: 32] = reduce(beat[32*lane +: 32]);
    end
    return result;
  endfunction

  function automatic logic [31:0] random_lane();
    case ($urandom_range(0, 5))
      0: return FIELD_P;
      1: return FIELD_P - 1;
      2: return 32'hFFFF_FFFF;
      3: return $urandom | 32'h7F00_0000;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_lane(), random_lane(), random_lane(), random_lane()};
  endfunction

  // ==========================================================================
  // Engine model
  // ==========================================================================

  // Sends g(0) and g(2) of twelve rounds, waiting for each challenge, then
  // the final value and weight.
  logic [127:0] sent_data [$];
  logic [1:0]   sent_kind [$];
  logic [127:0] expected_challenge [$];
  bit           engine_busy = 1'b0;
  int           challenges = 0;

  task automatic push(input logic [1:0] kind);
    bit ready_before;
    out_valid = 1'b1;
    out_kind  = kind;
    out_data  = random_beat();
    forever begin
      ready_before = out_ready;
      @(negedge clk);
      if (ready_before) begin
        break;
      end
    end
    sent_data.push_back(out_data);
    sent_kind.push_back(kind);
    out_valid = 1'b0;
    out_kind  = 2'($urandom);
    out_data  = {4{$urandom}};
  endtask

  task automatic run_slice();
    engine_busy = 1'b1;
    for (int round = 1; round <= 12; round++) begin
      push(BEAT_G0);
      push(BEAT_G2);
      while (!challenge_valid) @(negedge clk);
      if (expected_challenge.size() == 0 || challenge_data !== expected_challenge.pop_front()) begin
        $error("round %0d took a wrong challenge %h", round, challenge_data);
        errors++;
      end
      challenges++;
      @(negedge clk);
      if (challenge_valid) begin
        $error("challenge_valid longer than one cycle");
        errors++;
      end
    end
    push(BEAT_VALUE);
    push(BEAT_WEIGHT);
    engine_busy = 1'b0;
  endtask

  // ==========================================================================
  // Transcript host
  // ==========================================================================

  // Takes tr_out beats with random back-pressure and answers each g(2) with a
  // challenge, adding stray beats that must be dropped: early ones, one in the
  // cycle of the g(2) transfer, and late ones.
  int           ready_percent = 50;
  int           stray_percent = 10;
  bit           waiting_model = 1'b0;
  bit           answer_due    = 1'b0;
  int           answer_delay  = 0;
  int           drops_expected = 0;
  int           drops_seen = 0;
  int           finals_seen = 0;
  int           weights_sent = 0;
  int           received = 0;
  bit           stall_hold = 1'b0;

  initial begin
    bit           out_valid_before;
    bit           out_ready_before;
    logic [127:0] out_data_before;
    bit           out_last_before;
    bit           in_valid_before;
    bit           in_ready_before;
    logic [127:0] in_data_before;
    bit           g2_now;
    bit           reset_before;
    bit           out_taken;
    bit           in_taken;
    out_valid_before = 1'b0;
    out_ready_before = 1'b0;
    in_valid_before  = 1'b0;
    in_ready_before  = 1'b0;
    reset_before     = 1'b1;

    // outputs are judged once the reset has acted
    @(posedge clk iff reset === 1'b1);
    @(posedge clk);
    forever begin
      @(negedge clk);

      // transfers at the edge just passed
      out_taken = out_valid_before & out_ready_before;
      in_taken  = in_valid_before & in_ready_before;
      g2_now    = 1'b0;
      if (out_valid_before && !out_ready_before && (!tr_out_valid || tr_out_data !== out_data_before)) begin
        $error("tr_out beat changed while stalled");
        errors++;
      end
      if (out_taken) begin
        if (received >= sent_data.size() || out_data_before !== sent_data[received] ||
            out_last_before !== (sent_kind[received] == BEAT_WEIGHT)) begin
          $error("tr_out beat %0d wrong", received);
          errors++;
        end
        g2_now = (sent_kind[received] == BEAT_G2);
        if (sent_kind[received] == BEAT_WEIGHT) begin
          weights_sent++;
        end
        received++;
      end
      if (in_taken && !reset_before) begin
        if (waiting_model) begin
          expected_challenge.push_back(reduce_beat(in_data_before));
          waiting_model = 1'b0;
        end else begin
          drops_expected++;
        end
      end
      if (g2_now) begin
        waiting_model = 1'b1;
        answer_due    = 1'b1;
        answer_delay  = $urandom_range(0, 6);
      end
      if (round_waiting !== waiting_model) begin
        $error("round_waiting %b, expected %b", round_waiting, waiting_model);
        errors++;
      end
      if (!reset && tr_in_ready !== 1'b1 && in_ready_before) begin
        $error("tr_in_ready fell out of reset");
        errors++;
      end
      if (g2_shown !== (tr_out_valid && received < sent_kind.size() && sent_kind[received] == BEAT_G2)) begin
        $error("g2_shown wrong");
        errors++;
      end
      if (dropped) begin
        drops_seen++;
      end

      // next cycle's drive
      tr_out_ready = !stall_hold && ($urandom_range(0, 99) < ready_percent);
      tr_in_valid  = 1'b0;
      tr_in_data   = {4{$urandom}};
      if (answer_due && answer_delay == 0) begin
        tr_in_valid = 1'b1;
        tr_in_data  = random_beat();
        answer_due  = 1'b0;
      end else if (answer_due) begin
        answer_delay--;
      end else if ($urandom_range(0, 99) < stray_percent) begin
        tr_in_valid = 1'b1;
      end
      if (tr_out_valid && tr_out_ready && received < sent_kind.size() &&
          sent_kind[received] == BEAT_G2 && $urandom_range(0, 1) == 1) begin
        tr_in_valid = 1'b1;
      end
      #0.01;
      if (out_stalled !== (tr_out_valid && !tr_out_ready) ||
          final_sent !== (tr_out_valid && tr_out_ready && tr_out_last)) begin
        $error("out_stalled or final_sent wrong");
        errors++;
      end
      if (final_sent) begin
        finals_seen++;
      end

      out_valid_before = tr_out_valid;
      out_ready_before = tr_out_ready;
      out_data_before  = tr_out_data;
      out_last_before  = tr_out_last;
      in_valid_before  = tr_in_valid;
      in_ready_before  = tr_in_ready;
      in_data_before   = tr_in_data;
      reset_before     = reset;
      if (reset) begin
        waiting_model = 1'b0;
        answer_due    = 1'b0;
        in_valid_before = 1'b0;
        out_valid_before = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  task automatic drain();
    int waited;
    waited = 0;
    while (received < sent_data.size() || tr_out_valid) begin
      @(negedge clk);
      waited++;
      if (waited > 5000) begin
        $error("tr_out never drained");
        errors++;
        return;
      end
    end
    repeat (4) @(negedge clk);
  endtask

  task automatic restart_record();
    sent_data.delete();
    sent_kind.delete();
    expected_challenge.delete();
    received = 0;
  endtask

  initial begin
    int levels [4];
    int sent_before;

    levels = '{50, 100, 10, 80};

    #20.0;
    repeat (3) @(negedge clk);
    if (tr_in_ready || tr_out_valid) begin
      $error("tr_in_ready or tr_out_valid high in reset");
      errors++;
    end
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // a slice at each back-pressure level
    foreach (levels[index]) begin
      ready_percent = levels[index];
      run_slice();
      drain();
    end

    // a long stall fills both entries and holds out_ready low
    stall_hold = 1'b1;
    sent_before = sent_data.size();
    fork
      run_slice();
      begin
        repeat (40) @(negedge clk);
        if (out_ready || !tr_out_valid || sent_data.size() != sent_before + 2) begin
          $error("stall: out_ready %b after %0d beats", out_ready, sent_data.size() - sent_before);
          errors++;
        end
        stall_hold = 1'b0;
      end
    join
    drain();

    // a core reset mid-slice empties the buffer
    stall_hold = 1'b1;
    fork
      begin
        push(BEAT_G0);
        push(BEAT_G2);
      end
      repeat (10) @(negedge clk);
    join
    rst_n = 1'b0;
    #30.0;
    repeat (2) @(negedge clk);
    if (tr_out_valid || tr_in_ready || round_waiting || out_stalled) begin
      $error("core reset left the transcript busy");
      errors++;
    end
    stall_hold = 1'b0;
    rst_n = 1'b1;
    restart_record();
    repeat (4) @(negedge clk);
    ready_percent = 60;
    run_slice();
    drain();

    $display("challenges %0d, drops %0d, finals %0d", challenges, drops_seen, finals_seen);
    if (drops_seen != drops_expected || drops_seen < 20 || finals_seen != weights_sent || finals_seen != 6) begin
      $error("drops %0d expected %0d, finals %0d weights %0d", drops_seen, drops_expected, finals_seen, weights_sent);
      errors++;
    end
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #200000.0;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
