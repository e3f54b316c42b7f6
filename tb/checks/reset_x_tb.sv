// ----------------------------------------------------------------------------
// reset_x_tb.sv  Control outputs known after reset from X
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_LOW   = 30ns;
  localparam realtime CHECK_AFTER = 200ns;
  localparam int      READY_EDGES = 10;

  logic         clk  = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n   = 1'b0;
  logic         presetn = 1'b0;

  logic         pk_ready;
  logic         tr_in_ready;
  logic         tr_out_valid;
  logic [127:0] tr_out_data;
  logic         tr_out_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  // Controls idle, data and scan inputs unknown
  moguer_sce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .pk_valid     (1'b0),
    .pk_ready     (pk_ready),
    .pk_data      ('x),
    .tr_in_valid  (1'b0),
    .tr_in_ready  (tr_in_ready),
    .tr_in_data   ('x),
    .tr_out_valid (tr_out_valid),
    .tr_out_ready (1'b1),
    .tr_out_data  (tr_out_data),
    .tr_out_last  (tr_out_last),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('x),
    .apb_pwdata   ('x),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('x),
    .scan_out     (scan_out)
  );

  // Clocks at 943 ps and 5 ns
  always begin
    #0.471ns clk = 1'b1;
    #0.472ns clk = 1'b0;
  end

  always #2.5ns pclk = ~pclk;

  // Checks
  int unsigned faults;
  int unsigned core_samples;
  int unsigned apb_samples;
  bit          released;
  int unsigned core_edges_after;

  int unsigned count_of [string];
  string       first_of [string];

  task automatic fault(string name, string text);
    if (!count_of.exists(name)) begin
      count_of[name] = 0;
      first_of[name] = $sformatf("%s at %0t", text, $realtime);
    end
    count_of[name]++;
    faults++;
  endtask

  task automatic expect_known(string name, logic value, string phase);
    if ($isunknown(value)) fault(name, $sformatf("%s is %b %s", name, value, phase));
  endtask

  task automatic expect_value(string name, logic value, logic wanted, string phase);
    if (value !== wanted) fault(name, $sformatf("%s is %b, not %b, %s", name, value, wanted, phase));
  endtask

  // Core outputs, read at the falling edge of clk
  always @(negedge clk) begin
    if ($realtime >= RESET_LOW - 10ns) begin
      string phase;
      phase = released ? "after reset" : "in reset";
      core_samples++;
      expect_known("tr_out_last", tr_out_last, phase);
      expect_value("pk_ready", pk_ready, 1'b0, phase);
      expect_value("tr_out_valid", tr_out_valid, 1'b0, phase);
      if (!released) begin
        expect_value("tr_in_ready", tr_in_ready, 1'b0, phase);
      end else if (core_edges_after >= READY_EDGES) begin
        expect_value("tr_in_ready", tr_in_ready, 1'b1, phase);
      end else begin
        expect_known("tr_in_ready", tr_in_ready, phase);
      end
      if (released) core_edges_after++;
    end
  end

  // APB outputs, read at the falling edge of pclk
  always @(negedge pclk) begin
    if ($realtime >= RESET_LOW - 10ns) begin
      string phase;
      phase = released ? "after reset" : "in reset";
      apb_samples++;
      expect_value("apb_pready", apb_pready, 1'b0, phase);
      expect_known("apb_pslverr", apb_pslverr, phase);
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);
    faults = 0;
    core_samples = 0;
    apb_samples = 0;
    released = 1'b0;
    core_edges_after = 0;

    // Both resets from time 0 for their minimum low time
    #(RESET_LOW);
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;

    #(CHECK_AFTER);
    $display("RESET X VALUES pk_ready %b tr_in_ready %b tr_out_valid %b tr_out_last %b apb_pready %b apb_pslverr %b",
             pk_ready, tr_in_ready, tr_out_valid, tr_out_last, apb_pready, apb_pslverr);
    foreach (count_of[name]) begin
      $display("RESET X FAULT %s in %0d samples, first %s", name, count_of[name], first_of[name]);
    end
    $display("RESET X SAMPLES core %0d apb %0d faults %0d", core_samples, apb_samples, faults);
    if (faults == 0 && core_samples > 0 && apb_samples > 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL");
    end
    $finish;
  end

endmodule
