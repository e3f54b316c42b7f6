// ----------------------------------------------------------------------------
// sce_clock_reset_tb.sv  Unit testbench of synchronizers and clock cells
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sce_clock_reset_tb;

  int errors = 0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk  = 1'b0;
  logic pclk = 1'b0;

  initial begin
    forever begin
      #0.471 clk = 1'b1;
      #0.472 clk = 1'b0;
    end
  end

  initial begin
    #0.9;
    forever begin
      #2.5 pclk = 1'b1;
      #2.5 pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Devices under test
  // ==========================================================================

  logic       reset_n_in = 1'b0;
  logic       reset;
  logic       sync_reset = 1'b1;
  logic [2:0] sync_d     = 3'b000;
  logic [2:0] sync_q;
  logic       enable      = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;
  logic       select = 1'b0;
  logic       clk_out;

  sce_reset_sync u_reset_sync (
    .clk        (clk),
    .reset_n_in (reset_n_in),
    .reset      (reset)
  );

  sce_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b101)
  ) u_sync (
    .clk   (clk),
    .reset (sync_reset),
    .d     (sync_d),
    .q     (sync_q)
  );

  sce_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  sce_clock_mux u_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (select),
    .clk_out (clk_out)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  int gated_edges = 0;
  int mux_edges   = 0;

  always @(posedge gated_clk) begin
    gated_edges++;
  end
  always @(posedge clk_out) begin
    mux_edges++;
  end

  task automatic check(input bit condition, input string text);
    if (!condition) begin
      $error("%s", text);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int edges_before;

    // reset synchronizer: asserted from the second edge after the pin falls
    repeat (4) @(posedge clk);
    #0.1;
    check(reset === 1'b1, "reset not asserted with the pin low");
    #0.2;
    reset_n_in = 1'b1;
    @(posedge clk);
    #0.1;
    check(reset === 1'b1, "reset released at the first edge");
    @(posedge clk);
    #0.1;
    check(reset === 1'b0, "reset not released at the second edge");
    #0.2;
    reset_n_in = 1'b0;
    @(posedge clk);
    #0.1;
    check(reset === 1'b0, "reset asserted at the first edge");
    @(posedge clk);
    #0.1;
    check(reset === 1'b1, "reset not asserted at the second edge");
    reset_n_in = 1'b1;

    // two-flop synchronizer: reset value, then two edges of latency per bit
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b101, "synchronizer reset value");
    sync_reset = 1'b0;
    sync_d     = 3'b010;
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b101, "synchronizer passed data in one edge");
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b010, "synchronizer did not pass data in two edges");
    sync_d = 3'b011;
    repeat (2) @(posedge clk);
    #0.1;
    check(sync_q === 3'b011, "synchronizer bits are not independent");
    sync_reset = 1'b1;
    @(posedge clk);
    #0.1;
    check(sync_q === 3'b101, "synchronizer did not reset");

    // clock gate: enable, test enable, and no glitch from an enable that
    // changes while the clock is high
    @(negedge clk);
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    check(gated_edges == edges_before, "gated clock ran while disabled");
    enable = 1'b1;
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    check(gated_edges == edges_before + 10, "gated clock missed edges while enabled");
    enable = 1'b0;
    test_enable = 1'b1;
    edges_before = gated_edges;
    repeat (10) @(negedge clk);
    check(gated_edges == edges_before + 10, "test enable did not open the gate");
    test_enable = 1'b0;
    edges_before = gated_edges;
    repeat (6) begin
      @(posedge clk);
      #0.2;
      enable = 1'b1;
      #0.1;
      check(gated_clk === 1'b0, "enable rising while the clock is high glitched");
      @(negedge clk);
      enable = 1'b0;
    end
    @(negedge clk);
    check(gated_edges == edges_before, "gate opened on a late enable");
    @(negedge clk);
    #0.3;
    enable = 1'b1;
    @(posedge clk);
    #0.1;
    enable = 1'b0;
    check(gated_clk === 1'b1, "gate did not pass the edge after an enabled low phase");
    @(negedge clk);
    @(posedge clk);
    #0.1;
    check(gated_clk === 1'b0, "gate passed an edge with enable low");

    // clock mux: select 0 gives clk0, 1 gives clk1
    select = 1'b0;
    #1.0;
    edges_before = mux_edges;
    #50.0;
    check(mux_edges - edges_before == 10, "mux select 0 is not clk0");
    select = 1'b1;
    #1.0;
    edges_before = mux_edges;
    #50.0;
    check(mux_edges - edges_before inside {[52:54]}, "mux select 1 is not clk1");
    repeat (20) begin
      #0.137;
      check(clk_out === clk, "mux output differs from clk1");
    end

    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #10000.0;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
