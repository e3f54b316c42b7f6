// ----------------------------------------------------------------------------
// sce_lockstep_monitor.sv  Output trace of the block under the testbench
// ----------------------------------------------------------------------------

// Every output port is sampled at both edges of its clock and written as a
// line whenever a value changes, with the edge count, so two traces are equal
// exactly when the ports agree at every sampled edge. The trace file is
// named by +lockstep_trace=PATH, and its last line is written only when the
// run ends through $finish.
module sce_lockstep_monitor (
  input logic         clk,
  input logic         pclk,
  input logic         pk_ready,
  input logic         tr_in_ready,
  input logic         tr_out_valid,
  input logic         tr_out_last,
  input logic [127:0] tr_out_data,
  input logic [31:0]  apb_prdata,
  input logic         apb_pready,
  input logic         apb_pslverr,
  input logic [7:0]   scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  int     trace;
  string  path;
  longint clk_edges  = 0;
  longint pclk_edges = 0;
  string  clk_last   = "";
  string  scan_last  = "";
  string  pclk_last  = "";

  initial begin
    if (!$value$plusargs("lockstep_trace=%s", path)) begin
      $display("LOCKSTEP FAIL: no +lockstep_trace=PATH");
      $fatal(1);
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("LOCKSTEP FAIL: cannot write %s", path);
      $fatal(1);
    end
  end

  // clk domain
  task automatic sample_clk();
    string values;
    string scan;
    clk_edges++;
    values = $sformatf("%b %b %b %b %h", pk_ready, tr_in_ready, tr_out_valid, tr_out_last, tr_out_data);
    scan   = $sformatf("%b", scan_out);
    if (values != clk_last || scan != scan_last) begin
      $fdisplay(trace, "clk %0d %0.3f %s scan %s", clk_edges, $realtime, values, scan);
      clk_last  = values;
      scan_last = scan;
    end
  endtask

  always @(posedge clk) sample_clk();
  always @(negedge clk) sample_clk();

  // pclk domain
  task automatic sample_pclk();
    string values;
    pclk_edges++;
    values = $sformatf("%b %b %h", apb_pready, apb_pslverr, apb_prdata);
    if (values != pclk_last) begin
      $fdisplay(trace, "pclk %0d %0.3f %s", pclk_edges, $realtime, values);
      pclk_last = values;
    end
  endtask

  always @(posedge pclk) sample_pclk();
  always @(negedge pclk) sample_pclk();

  final begin
    $fdisplay(trace, "end clk %0d pclk %0d", clk_edges, pclk_edges);
    $fclose(trace);
  end

endmodule

// ============================================================================
// Placement under the testbench
// ============================================================================

bind moguer_sce_tb sce_lockstep_monitor u_lockstep_monitor (
  .clk          (dut.clk),
  .pclk         (dut.pclk),
  .pk_ready     (dut.pk_ready),
  .tr_in_ready  (dut.tr_in_ready),
  .tr_out_valid (dut.tr_out_valid),
  .tr_out_last  (dut.tr_out_last),
  .tr_out_data  (dut.tr_out_data),
  .apb_prdata   (dut.apb_prdata),
  .apb_pready   (dut.apb_pready),
  .apb_pslverr  (dut.apb_pslverr),
  .scan_out     (dut.scan_out)
);
