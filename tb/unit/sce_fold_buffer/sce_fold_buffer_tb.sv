// ----------------------------------------------------------------------------
// sce_fold_buffer_tb.sv  Fold buffer unit testbench
// ----------------------------------------------------------------------------

module sce_fold_buffer_tb;

  localparam int WORDS = 2048;

  logic         clk;
  logic         reset;
  logic         read_enable;
  logic [10:0]  read_word;
  logic         write_enable;
  logic [10:0]  write_word;
  logic [127:0] write_data;
  logic [127:0] read_data;

  sce_fold_buffer dut (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_data   (write_data),
    .read_data    (read_data)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [127:0] memory  [WORDS];
  logic         written [WORDS];

  // reads in flight, by the cycle their data is due
  logic [127:0] due_data  [4];
  logic         due_valid [4];
  logic         due_known [4];
  logic [127:0] expected;
  logic         expected_known;

  int unsigned cycle;
  int unsigned errors;
  int unsigned reads_checked;
  int unsigned read_load;
  int unsigned write_load;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $error("%s", text);
    end
  endtask

  // Drives one cycle at the falling edge and checks read_data against the
  // reads that are due by then.
  task automatic step(input logic do_read, input logic [10:0] read_at,
                      input logic do_write, input logic [10:0] write_at);
    @(negedge clk);
    cycle++;

    if (due_valid[cycle%4]) begin
      expected       = due_data[cycle%4];
      expected_known = due_known[cycle%4];
      due_valid[cycle%4] = 1'b0;
      reads_checked++;
    end
    if (expected_known && read_data !== expected) begin
      fail($sformatf("cycle %0d: read_data %h, expected %h", cycle, read_data, expected));
    end

    read_enable  = do_read;
    read_word    = do_read ? read_at : 11'($urandom);
    write_enable = do_write;
    write_word   = do_write ? write_at : 11'($urandom);
    write_data   = random_word();

    if (do_read) begin
      due_valid[(cycle+2)%4] = 1'b1;
      due_data[(cycle+2)%4]  = memory[read_at];
      due_known[(cycle+2)%4] = written[read_at];
    end
    if (do_write) begin
      memory[write_at]  = write_data;
      written[write_at] = 1'b1;
    end
  endtask

  // Random traffic that never meets on a bank
  task automatic traffic(input int unsigned count);
    logic        do_read;
    logic        do_write;
    logic [10:0] read_at;
    logic [10:0] write_at;
    for (int unsigned index = 0; index < count; index++) begin
      do_read  = ($urandom % 100) < read_load;
      do_write = ($urandom % 100) < write_load;
      read_at  = 11'($urandom);
      write_at = 11'($urandom);
      if (do_read && do_write && read_at[10:8] == write_at[10:8]) begin
        write_at[10:8] = write_at[10:8] + 3'd1 + 3'($urandom % 7);
      end
      step(do_read, read_at, do_write, write_at);
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors         = 0;
    cycle          = 0;
    reads_checked  = 0;
    expected       = '0;
    expected_known = 1'b0;
    reset          = 1'b1;
    read_enable    = 1'b0;
    read_word      = '0;
    write_enable   = 1'b0;
    write_word     = '0;
    write_data     = '0;
    for (int index = 0; index < 4; index++) begin
      due_valid[index] = 1'b0;
    end
    for (int index = 0; index < WORDS; index++) begin
      written[index] = 1'b0;
    end

    repeat (3) step(1'b0, '0, 1'b0, '0);
    reset = 1'b0;

    // fill every word while reading from the bank four away
    for (int index = 0; index < WORDS; index++) begin
      step(1'b1, 11'(index - 1) ^ 11'h400, 1'b1, 11'(index));
    end

    // each bank in turn, then held data across idle cycles
    for (int bank = 0; bank < 8; bank++) begin
      step(1'b1, {3'(bank), 8'($urandom)}, 1'b0, '0);
    end
    repeat (6) step(1'b0, '0, 1'b1, 11'($urandom));
    repeat (6) step(1'b0, '0, 1'b0, '0);

    // mixed traffic
    read_load  = 70;
    write_load = 50;
    traffic(20000);
    read_load  = 100;
    write_load = 100;
    traffic(5000);
    read_load  = 20;
    write_load = 20;
    traffic(5000);

    // reset between reads
    repeat (3) step(1'b0, '0, 1'b0, '0);
    reset = 1'b1;
    repeat (3) step(1'b0, '0, 1'b0, '0);
    reset = 1'b0;
    read_load  = 60;
    write_load = 60;
    traffic(2000);
    repeat (4) step(1'b0, '0, 1'b0, '0);

    // a read and a write on one bank must trip the check
    if ($test$plusargs("conflict")) begin
      @(negedge clk);
      read_enable  = 1'b1;
      read_word    = 11'h305;
      write_enable = 1'b1;
      write_word   = 11'h3AA;
      @(negedge clk);
      read_enable  = 1'b0;
      write_enable = 1'b0;
      repeat (2) @(negedge clk);
    end

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors", errors);
    end
    $display("%0d reads checked over %0d cycles", reads_checked, cycle);
    $display("UNIT PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2 * 64'd1_000_000);
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
