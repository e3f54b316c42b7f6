// ----------------------------------------------------------------------------
// sce_fold_buffer_wide_tb.sv  Wide fold buffer unit testbench
// ----------------------------------------------------------------------------

module sce_fold_buffer_wide_tb;

  localparam int WORDS = 2048;

  logic         clk;
  logic         reset;
  logic         reset_next;
  logic         read_enable;
  logic [10:0]  read_word;
  logic         write_enable;
  logic [10:0]  write_word;
  logic         write_last;
  logic [127:0] write_data;
  logic [127:0] read_data;

  sce_fold_buffer dut (
    .clk          (clk),
    .reset        (reset),
    .read_enable  (read_enable),
    .read_word    (read_word),
    .write_enable (write_enable),
    .write_word   (write_word),
    .write_last   (write_last),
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

  // The reference holds the words as the macros store them. An even write
  // waits in the holding register until the odd write of its pair, and a
  // lone even write puts the word into both halves of its macro word.
  logic [127:0] stored [WORDS];
  logic         known  [WORDS];
  logic         held_valid;
  logic [10:0]  held_word;
  logic [127:0] held_data;

  // The words of the pass before, which an in-place fold pass must read
  logic [127:0] previous [WORDS];
  logic         compare_previous;

  // reads in flight, by the cycle their data is due
  logic [127:0] due_data     [4];
  logic         due_valid    [4];
  logic         due_known    [4];
  logic [127:0] due_previous [4];
  logic         due_in_place [4];
  logic [10:0]  due_word     [4];

  int unsigned cycle;
  int unsigned errors;
  int unsigned reads_checked;
  int unsigned in_place_checked;
  int unsigned macro_reads [4];
  int unsigned read_load;
  int unsigned write_load;
  int unsigned lone_load;

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s", text);
    end
  endtask

  // A testbench sequence that breaks the protocol is a bench fault, not a
  // design fault, so it ends the run at once.
  task automatic protocol_fault(input string text);
    $display("UNIT FAIL: bench breaks the protocol, %s", text);
    $fatal(1);
  endtask

  // Drives one cycle at the falling edge and checks read_data against the
  // read that is due by then, two rising edges after its enable.
  task automatic step(input logic do_read, input logic [10:0] read_at,
                      input logic do_write, input logic [10:0] write_at,
                      input logic last = 1'b0);
    int unsigned slot;
    @(negedge clk);
    cycle++;
    slot = cycle % 4;

    if (due_valid[slot]) begin
      due_valid[slot] = 1'b0;
      if (due_known[slot]) begin
        reads_checked++;
        if (read_data !== due_data[slot]) begin
          fail($sformatf("cycle %0d: word %0d reads %h, expected %h", cycle, due_word[slot], read_data,
                         due_data[slot]));
        end
      end
      if (due_in_place[slot]) begin
        in_place_checked++;
        if (read_data !== due_previous[slot]) begin
          fail($sformatf("cycle %0d: word %0d reads %h in place, the pass before wrote %h", cycle,
                         due_word[slot], read_data, due_previous[slot]));
        end
      end
    end

    if (do_read && do_write) protocol_fault($sformatf("read and write in cycle %0d", cycle));
    if (do_write && write_at[0] && !(held_valid && held_word == write_at - 11'd1)) begin
      protocol_fault($sformatf("odd word %0d written without its even word", write_at));
    end
    if (do_write && !write_at[0] && held_valid) begin
      protocol_fault($sformatf("even word %0d written while word %0d is held", write_at, held_word));
    end

    reset        = reset_next;
    read_enable  = do_read;
    read_word    = do_read ? read_at : 11'($urandom);
    write_enable = do_write;
    write_word   = do_write ? write_at : 11'($urandom);
    write_last   = do_write ? last : 1'($urandom);
    write_data   = random_word();

    if (do_read) begin
      due_valid[(cycle+2)%4]    = 1'b1;
      due_word[(cycle+2)%4]     = read_at;
      due_data[(cycle+2)%4]     = stored[read_at];
      due_known[(cycle+2)%4]    = known[read_at];
      due_previous[(cycle+2)%4] = previous[read_at];
      due_in_place[(cycle+2)%4] = compare_previous;
      macro_reads[read_at[10:9]]++;
    end

    if (do_write) begin
      if (write_at[0]) begin
        stored[write_at - 11'd1] = held_data;
        known[write_at - 11'd1]  = 1'b1;
        stored[write_at]         = write_data;
        known[write_at]          = 1'b1;
        held_valid               = 1'b0;
      end else if (last) begin
        stored[write_at]         = write_data;
        known[write_at]          = 1'b1;
        stored[write_at + 11'd1] = write_data;
        known[write_at + 11'd1]  = 1'b1;
      end else begin
        held_valid = 1'b1;
        held_word  = write_at;
        held_data  = write_data;
      end
    end
  endtask

  task automatic idle(input int unsigned count);
    repeat (count) step(1'b0, '0, 1'b0, '0);
  endtask

  task automatic read(input logic [10:0] word);
    step(1'b1, word, 1'b0, '0);
  endtask

  task automatic write(input logic [10:0] word, input logic last = 1'b0);
    step(1'b0, '0, 1'b1, word, last);
  endtask

  // The reset is held for several cycles with the ports quiet; a held even
  // word is never written.
  task automatic pulse_reset(input int unsigned count);
    reset_next = 1'b1;
    idle(count);
    reset_next = 1'b0;
    held_valid = 1'b0;
  endtask

  // the odd word of a held pair, so that a section starts with none held
  task automatic close_pair();
    if (held_valid) write(held_word + 11'd1);
  endtask

  // Random traffic within the protocol: reads anywhere, writes as even and
  // odd pairs or lone even words, never a read and a write in one cycle
  task automatic traffic(input int unsigned count);
    logic [10:0] word;
    for (int unsigned index = 0; index < count; index++) begin
      if (($urandom % 100) < write_load) begin
        if (held_valid) begin
          write(held_word + 11'd1, 1'($urandom % 2));
        end else begin
          word = {10'($urandom), 1'b0};
          write(word, ($urandom % 100) < lone_load);
        end
      end else if (($urandom % 100) < read_load) begin
        read(11'($urandom));
      end else begin
        idle(1);
      end
    end
  endtask

  // ==========================================================================
  // In-place fold passes
  // ==========================================================================

  // A fold pass of the later rounds: pair m reads words 2m and 2m + 1 of
  // the pass before, and its result, written some pairs later, is word m.
  // Every read must return what the pass before wrote.
  task automatic fold_pass(input int unsigned pairs, input int unsigned lag);
    int unsigned pending [$];
    int unsigned result;
    for (int index = 0; index < WORDS; index++) previous[index] = stored[index];
    compare_previous = 1'b1;
    for (int unsigned pair = 0; pair < pairs + lag; pair++) begin
      if (pair < pairs) begin
        read(11'(2 * pair));
        if ($urandom % 2 == 1) idle(1);
        read(11'(2 * pair + 1));
        pending.push_back(pair);
      end
      if (pending.size() > lag || pair >= pairs) begin
        result = pending.pop_front();
        write(11'(result), result == pairs - 1);
      end
      idle($urandom % 3);
    end
    compare_previous = 1'b0;
    idle(4);
  endtask

  // The round-1 fold: pair k reads word k and writes word k, so an even
  // word waits while pair k + 1 reads the old odd word beside it.
  task automatic round1_fold(input int unsigned lag);
    int unsigned pending [$];
    int unsigned result;
    for (int index = 0; index < WORDS; index++) previous[index] = stored[index];
    compare_previous = 1'b1;
    for (int unsigned pair = 0; pair < WORDS + lag; pair++) begin
      if (pair < WORDS) begin
        read(11'(pair));
        pending.push_back(pair);
      end
      if (pending.size() > lag || pair >= WORDS) begin
        result = pending.pop_front();
        write(11'(result), result == WORDS - 1);
      end
      idle($urandom % 2);
    end
    compare_previous = 1'b0;
    idle(4);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [10:0] word;

  initial begin
    errors           = 0;
    cycle            = 0;
    reads_checked    = 0;
    in_place_checked = 0;
    compare_previous = 1'b0;
    held_valid       = 1'b0;
    held_word        = '0;
    held_data        = '0;
    reset            = 1'b1;
    reset_next       = 1'b1;
    read_enable      = 1'b0;
    read_word        = '0;
    write_enable     = 1'b0;
    write_word       = '0;
    write_last       = 1'b0;
    write_data       = '0;
    for (int index = 0; index < 4; index++) begin
      due_valid[index]   = 1'b0;
      macro_reads[index] = 0;
    end
    for (int index = 0; index < WORDS; index++) begin
      known[index]    = 1'b0;
      stored[index]   = '0;
      previous[index] = '0;
    end

    idle(3);
    reset_next = 1'b0;
    idle(2);

    // paired writes over every word, reads of the pair before between them
    for (int pair = 0; pair < WORDS / 2; pair++) begin
      write(11'(2 * pair));
      if (pair > 0) read(11'(2 * pair - 2));
      write(11'(2 * pair + 1), pair == WORDS / 2 - 1);
      if (pair > 0) read(11'(2 * pair - 1));
    end
    idle(3);

    // both halves of every word back, in order and then every macro in turn
    for (int index = 0; index < WORDS; index++) read(11'(index));
    for (int index = 0; index < 512; index++) begin
      for (int macro = 0; macro < 4; macro++) read({2'(macro), 9'($urandom)});
    end
    for (int index = 0; index < 256; index++) begin
      read({2'($urandom), 8'(index), 1'b0});
      read({2'($urandom), 8'(index), 1'b1});
    end
    idle(3);

    // both halves around a write, in each macro
    for (int macro = 0; macro < 4; macro++) begin
      word = {2'(macro), 8'($urandom), 1'b0};
      read(word);
      read(word + 11'd1);
      write(word);
      read(word);
      read(word + 11'd1);
      idle(1);
      read(word + 11'd1);
      write(word + 11'd1);
      read(word);
      read(word + 11'd1);
      read(word);
    end
    idle(3);

    // lone even writes: round 12's word 0, then one in each macro, each
    // after a pair so that the holding register carries another word
    word = 11'd2;
    write(word);
    write(word + 11'd1);
    write(11'd0, 1'b1);
    read(11'd0);
    read(11'd1);
    read(11'd2);
    read(11'd3);
    for (int macro = 0; macro < 4; macro++) begin
      word = {2'(macro), 8'($urandom), 1'b0};
      write(word ^ 11'h002);
      write(word ^ 11'h003);
      idle($urandom % 2);
      write(word, 1'b1);
      read(word);
      read(word + 11'd1);
      read(word ^ 11'h002);
      idle(2);
      read(word);
      write(word);
      read(word);
      read(word + 11'd1);
      write(word + 11'd1, 1'b1);
      read(word);
      read(word + 11'd1);
    end
    idle(3);

    // in-place fold passes of rounds 2 to 12, with the round-1 fold before
    round1_fold(0);
    for (int round = 2; round <= 12; round++) begin
      fold_pass(4096 >> round, 1 + $urandom % 3);
    end
    idle(3);

    // mixed traffic
    read_load  = 80;
    write_load = 40;
    lone_load  = 5;
    traffic(20000);
    write_load = 60;
    traffic(5000);
    close_pair();

    // reset while an even word is held, in each macro
    for (int macro = 0; macro < 4; macro++) begin
      word = {2'(macro), 8'($urandom), 1'b0};
      write(word);
      if (macro % 2 == 1) read(word + 11'd1);
      idle($urandom % 3);
      pulse_reset(3 + $urandom % 4);
      read(word);
      read(word + 11'd1);
      idle(2);
      read(word);
    end

    // then normal operation
    write(11'd6);
    write(11'd7);
    read(11'd6);
    read(11'd7);
    traffic(5000);
    close_pair();
    round1_fold(1);
    fold_pass(1024, 2);
    fold_pass(1, 1);
    idle(4);

    $display("%0d reads checked over %0d cycles, %0d against the pass before", reads_checked, cycle,
             in_place_checked);
    $display("reads by macro: %0d %0d %0d %0d", macro_reads[0], macro_reads[1], macro_reads[2], macro_reads[3]);
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2 * 64'd1_000_000);
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
