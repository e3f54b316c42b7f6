// ----------------------------------------------------------------------------
// sce_cmd_handshake_tb.sv  Unit testbench of the command handshake
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sce_cmd_handshake_tb;

  import sce_pkg::*;

  localparam int    IDS          = 2048;
  localparam real   RESET_NS     = 30.0;
  localparam int    OUTCOME_REPLY = 0;
  localparam int    OUTCOME_ABORT = 1;
  localparam int    OUTCOME_LOST  = 2;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk    = 1'b0;
  logic pclk   = 1'b0;
  logic rst_n  = 1'b0;
  logic presetn = 1'b0;
  logic reset;
  logic preset;

  initial begin
    #0.3;
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    #1.7;
    forever begin
      #2.5 pclk = 1'b1;
      #2.5 pclk = 1'b0;
    end
  end

  sce_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  sce_reset_sync u_apb_reset_sync (
    .clk        (pclk),
    .reset_n_in (presetn),
    .reset      (preset)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        req_valid = 1'b0;
  logic [1:0]  req_op = '0;
  logic [1:0]  req_target = '0;
  logic [10:0] req_beats = '0;
  logic [8:0]  req_columns = '0;
  logic        req_pending;
  logic        reply_valid;
  logic        reply_aborted;
  logic [2:0]  reply_verdict;
  logic [7:0]  reply_latency;
  logic [31:0] reply_cycles;
  logic [15:0] reply_dropped;
  logic        core_in_reset_p;
  logic        cmd_valid;
  logic [1:0]  cmd_op;
  logic [1:0]  cmd_target;
  logic [10:0] cmd_beats;
  logic [8:0]  cmd_columns;
  logic        cmd_done;
  logic [2:0]  done_verdict;
  logic [7:0]  done_latency;
  logic [31:0] done_cycles;
  logic [15:0] done_dropped;
  logic        apb_in_reset_c;

  sce_cmd_handshake dut (.*);

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  // Answers each command after 0 to 3 cycles with figures derived from its id
  // (the beat count), and counts how often each id runs.
  int          runs [IDS];
  int          errors = 0;
  int          delay_now = 0;
  int          slow_delay = 0;
  int          countdown = 0;
  logic [10:0] answer_id = '0;
  logic [10:0] done_id;

  function automatic logic [1:0] op_of(input int id);
    return 2'(id % 3);
  endfunction

  function automatic logic [8:0] columns_of(input int id);
    return 9'((id * 37) % 512);
  endfunction

  function automatic logic [31:0] cycles_of(input int id);
    return 32'(id) * 32'h0001_0003 + 32'h1234_5000;
  endfunction

  assign done_id      = cmd_valid ? cmd_beats : answer_id;
  assign cmd_done     = (cmd_valid & (delay_now == 0) & (slow_delay == 0)) | (countdown == 1);
  assign done_verdict = done_id[2:0];
  assign done_latency = done_id[7:0] ^ 8'h5A;
  assign done_cycles  = cycles_of(int'(done_id));
  assign done_dropped = ~{5'd0, done_id};

  bit reset_last  = 1'b0;
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    reset_acted = reset_acted | reset_last;
    reset_last  = reset;
    if (reset || !reset_acted) begin
      countdown <= 0;
    end else begin
      if (countdown != 0) begin
        countdown <= countdown - 1;
      end
      if (cmd_valid) begin
        if (runs[cmd_beats] != 0) begin
          $error("command %0d runs a second time", cmd_beats);
          errors++;
        end
        if (cmd_op != op_of(int'(cmd_beats)) || cmd_columns != columns_of(int'(cmd_beats)) ||
            cmd_target != cmd_beats[1:0]) begin
          $error("command %0d arrives with wrong fields", cmd_beats);
          errors++;
        end
        runs[cmd_beats] <= runs[cmd_beats] + 1;
        answer_id       <= cmd_beats;
        countdown       <= (slow_delay != 0) ? slow_delay : delay_now;
        delay_now       <= $urandom_range(0, 3);
      end
    end
  end

  // cmd_valid is a single-cycle pulse
  logic cmd_valid_last = 1'b0;
  always @(posedge clk) begin
    cmd_valid_last <= cmd_valid;
    if (cmd_valid && cmd_valid_last && !reset && reset_acted) begin
      $error("cmd_valid longer than one cycle");
      errors++;
    end
  end

  // ==========================================================================
  // APB-side driver
  // ==========================================================================

  int next_id = 1;
  int answer_wait;
  bit outstanding = 1'b0;

  // every reply answers exactly one outstanding request, once reset has acted
  bit preset_acted = 1'b0;

  always @(posedge pclk) begin
    if (!preset_acted) begin
      preset_acted = preset;
    end else if (preset) begin
      outstanding = 1'b0;
    end else if (reply_valid || reply_aborted) begin
      if (!outstanding) begin
        $error("reply with no request outstanding");
        errors++;
      end
      outstanding = 1'b0;
    end
  end

  task automatic run_command(input int id, output int outcome);
    int waited;
    waited = 0;
    @(posedge pclk);
    while (req_pending || preset) begin
      @(posedge pclk);
      waited++;
      if (waited > 400) begin
        $error("request %0d never left pending", id);
        errors++;
        outcome = OUTCOME_LOST;
        return;
      end
    end
    #0.2;
    outstanding = 1'b1;
    req_valid   = 1'b1;
    req_op      = op_of(id);
    req_target  = 2'(id);
    req_beats   = 11'(id);
    req_columns = columns_of(id);
    @(posedge pclk);
    #0.2;
    req_valid   = 1'b0;
    req_op      = 2'bx;
    req_target  = 2'bx;
    req_beats   = 11'bx;
    req_columns = 9'bx;
    waited = 0;
    answer_wait = 0;
    forever begin
      @(posedge pclk);
      if (preset) begin
        outcome = OUTCOME_LOST;
        return;
      end
      if (reply_valid && reply_aborted) begin
        $error("reply and abort together");
        errors++;
      end
      if (reply_valid) begin
        if (reply_verdict != 3'(id) || reply_latency != (8'(id) ^ 8'h5A) ||
            reply_cycles != cycles_of(id) || reply_dropped != ~16'(id)) begin
          $error("reply of %0d carries wrong figures: %0d %h %h %h", id, reply_verdict, reply_latency, reply_cycles, reply_dropped);
          errors++;
        end
        outcome = OUTCOME_REPLY;
        return;
      end
      if (reply_aborted) begin
        outcome = OUTCOME_ABORT;
        return;
      end
      answer_wait++;
      waited++;
      if (waited > 400) begin
        $error("command %0d got no answer", id);
        errors++;
        outcome = OUTCOME_LOST;
        return;
      end
    end
  endtask

  // A command that must complete normally and run exactly once
  task automatic clean_command();
    int id;
    int outcome;
    id = next_id;
    next_id++;
    run_command(id, outcome);
    repeat (4) @(posedge clk);
    if (outcome != OUTCOME_REPLY || runs[id] != 1) begin
      $error("command %0d: outcome %0d, ran %0d times, expected one reply", id, outcome, runs[id]);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reset injection
  // ==========================================================================

  task automatic pulse_reset(input bit core, input bit apb, input real length_ns);
    if (core) begin
      rst_n = 1'b0;
    end
    if (apb) begin
      presetn = 1'b0;
    end
    #(length_ns);
    if (core) begin
      rst_n = 1'b1;
    end
    if (apb) begin
      presetn = 1'b1;
    end
  endtask

  int counts [3][3];
  bit seen_core_in_reset;
  bit seen_apb_in_reset;

  always @(posedge pclk) begin
    if (core_in_reset_p && !preset) begin
      seen_core_in_reset = 1'b1;
    end
  end
  always @(posedge clk) begin
    if (apb_in_reset_c && !reset) begin
      seen_apb_in_reset = 1'b1;
    end
  end

  // One command with a reset of the chosen kind k clk cycles after its
  // request, plus a sub-cycle phase; then a clean command must follow.
  task automatic reset_during_command(input int kind, input int k);
    int id;
    int outcome;
    id = next_id;
    next_id++;
    fork
      run_command(id, outcome);
      begin
        @(posedge pclk iff req_valid);
        repeat (k) @(posedge clk);
        #($urandom_range(0, 900) / 1000.0);
        pulse_reset(kind != 1, kind != 0, RESET_NS);
      end
    join
    #(RESET_NS + 60.0);
    if (runs[id] > 1) begin
      $error("command %0d ran %0d times", id, runs[id]);
      errors++;
    end
    if (outcome == OUTCOME_REPLY && runs[id] != 1) begin
      $error("command %0d replied but ran %0d times", id, runs[id]);
      errors++;
    end
    if (outcome == OUTCOME_LOST && kind == 0) begin
      $error("command %0d lost without an APB reset", id);
      errors++;
    end
    counts[kind][outcome]++;
    clean_command();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int outcome;
    int id;

    foreach (runs[index]) begin
      runs[index] = 0;
    end

    // both resets from power-up
    #40.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    #30.0;

    // reset state seen from the other side
    if (core_in_reset_p !== 1'b0 || apb_in_reset_c !== 1'b0) begin
      $error("reset states not released");
      errors++;
    end

    // plain traffic
    repeat (40) clean_command();

    // a request while one is pending is ignored
    id = next_id;
    next_id++;
    fork
      run_command(id, outcome);
      begin
        @(posedge pclk iff req_valid);
        @(posedge pclk);
        #0.2;
        req_valid = 1'b1;
        req_beats = 11'(IDS - 1);
        @(posedge pclk);
        #0.2;
        req_valid = 1'b0;
      end
    join
    repeat (20) @(posedge pclk);
    if (outcome != OUTCOME_REPLY || runs[IDS - 1] != 0) begin
      $error("a request while pending was not ignored");
      errors++;
    end

    // core reset, APB reset and both, in each clk cycle of a handshake
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 48; k++) begin
        reset_during_command(kind, k);
      end
    end

    // a command written while the core is in reset is refused and never runs
    fork
      pulse_reset(1'b1, 1'b0, 200.0);
      begin
        #60.0;
        id = next_id;
        next_id++;
        run_command(id, outcome);
        if (outcome != OUTCOME_ABORT || answer_wait != 0) begin
          $error("command during core reset not refused at once");
          errors++;
        end
      end
    join
    #100.0;
    clean_command();
    if (runs[id] != 0) begin
      $error("refused command ran");
      errors++;
    end

    // a command in the first cycle after each reset ends
    pulse_reset(1'b0, 1'b1, RESET_NS);
    clean_command();
    pulse_reset(1'b1, 1'b0, RESET_NS);
    id = next_id;
    next_id++;
    run_command(id, outcome);
    #100.0;
    if (runs[id] > 1 || (outcome == OUTCOME_REPLY && runs[id] != 1)) begin
      $error("command right after core reset ran %0d times", runs[id]);
      errors++;
    end
    clean_command();

    // A core reset shorter than the minimum can pass unseen by the APB side.
    // The core must then wait for the request to fall rather than run the
    // command again; an APB reset ends the wait.
    for (int k = 0; k < 32; k++) begin
      id = next_id;
      next_id++;
      fork
        run_command(id, outcome);
        begin
          @(posedge pclk iff req_valid);
          repeat (k) @(posedge clk);
          #($urandom_range(0, 900) / 1000.0);
          pulse_reset(1'b1, 1'b0, $urandom_range(1500, 4000) / 1000.0);
          #200.0;
          pulse_reset(1'b0, 1'b1, RESET_NS);
        end
      join
      #100.0;
      if (runs[id] > 1) begin
        $error("command %0d ran %0d times after a short core reset", id, runs[id]);
        errors++;
      end
      clean_command();
    end

    // An answer still owed when an APB reset ends must not answer the next
    // request.
    slow_delay = 80;
    id = next_id;
    next_id++;
    fork
      run_command(id, outcome);
      begin
        @(posedge clk iff cmd_valid);
        pulse_reset(1'b0, 1'b1, RESET_NS);
      end
    join
    #5.0;
    slow_delay = 0;
    clean_command();
    #100.0;

    if (!seen_core_in_reset || !seen_apb_in_reset) begin
      $error("a reset state never crossed");
      errors++;
    end

    $display("outcomes (reply, abort, lost): core %0d %0d %0d, apb %0d %0d %0d, both %0d %0d %0d",
             counts[0][0], counts[0][1], counts[0][2], counts[1][0], counts[1][1], counts[1][2],
             counts[2][0], counts[2][1], counts[2][2]);
    if (counts[0][0] == 0 || counts[0][1] == 0 || counts[1][2] == 0) begin
      $error("the reset sweep missed an outcome");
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
