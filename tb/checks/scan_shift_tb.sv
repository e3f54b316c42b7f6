// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Shift flush through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS  = 8;
  localparam int HISTORY = 65536;

  logic         clk = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  logic         pk_ready;
  logic         tr_in_ready;
  logic         tr_out_valid;
  logic [127:0] tr_out_data;
  logic         tr_out_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  // Shift mode, resets released
  moguer_sce dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .pclk         (1'b0),
    .presetn      (1'b1),
    .pk_valid     (1'b0),
    .pk_ready     (pk_ready),
    .pk_data      ('0),
    .tr_in_valid  (1'b0),
    .tr_in_ready  (tr_in_ready),
    .tr_in_data   ('0),
    .tr_out_valid (tr_out_valid),
    .tr_out_ready (1'b0),
    .tr_out_data  (tr_out_data),
    .tr_out_last  (tr_out_last),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    ('0),
    .apb_pwdata   ('0),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Chain lengths and inversions
  int unsigned length [CHAINS];
  logic [7:0]  invert;
  int unsigned cycles;
  int unsigned seed;

  function automatic int unsigned length_plusarg(int chain);
    int unsigned value;
    value = 0;
    case (chain)
      0: void'($value$plusargs("length0=%d", value));
      1: void'($value$plusargs("length1=%d", value));
      2: void'($value$plusargs("length2=%d", value));
      3: void'($value$plusargs("length3=%d", value));
      4: void'($value$plusargs("length4=%d", value));
      5: void'($value$plusargs("length5=%d", value));
      6: void'($value$plusargs("length6=%d", value));
      7: void'($value$plusargs("length7=%d", value));
      default: value = 0;
    endcase
    return value;
  endfunction

  // Pattern
  logic [7:0]  history [HISTORY];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  int unsigned checked    [CHAINS];
  int unsigned mismatches [CHAINS];
  int unsigned longest;
  logic        expected;
  bit          failed;

  initial begin
    failed = 1'b0;
    longest = 0;
    if (!$value$plusargs("invert=%b", invert)) begin
      $display("SCAN SHIFT ERROR no +invert");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = length_plusarg(chain);
      if (length[chain] == 0 || length[chain] >= HISTORY / 2) begin
        $display("SCAN SHIFT ERROR chain %0d length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
      lfsr[chain] = 32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain * 32'h1357_9BDF) | 32'h1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2 * longest;

    // Each pass is one clk period. New bits are set up at the falling edge
    // and captured at the rising edge, and the outputs are read at the next
    // falling edge.
    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = next_state(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
      end
      history[cycle % HISTORY] = scan_in;
      #5 clk = 1'b1;
      #5 clk = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle + 1 >= length[chain]) begin
          expected = history[(cycle + 1 - length[chain]) % HISTORY][chain] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("SCAN SHIFT MISMATCH chain %0d cycle %0d: scan_out %b, expected %b",
                       chain, cycle + 1, scan_out[chain], expected);
            end
            mismatches[chain]++;
          end
        end
      end
    end

    // Verdict
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCAN SHIFT CHAIN %0d length %0d invert %0d checked %0d mismatches %0d",
               chain, length[chain], invert[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < length[chain]) failed = 1'b1;
    end
    $display("SCAN SHIFT %s after %0d cycles", failed ? "FAIL" : "PASS", cycles);
    $finish;
  end

endmodule
