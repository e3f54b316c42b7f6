// ----------------------------------------------------------------------------
// sce_load_unit_tb.sv  Unit testbench of the load unit
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sce_load_unit_tb;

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

  logic         load_start  = 1'b0;
  logic [1:0]   load_target = '0;
  logic [10:0]  load_beats  = '0;
  logic [3:0]   lock        = '0;
  logic         load_active;
  logic [3:0]   target_valid;
  logic         offset_error;
  logic [6:0]   prefix_beats;
  logic [8:0]   prefix_entries;
  logic         pk_valid = 1'b0;
  logic [127:0] pk_data  = '0;
  logic         pk_ready;
  logic         store_write;
  logic [9:0]   store_address;
  logic [127:0] store_data;
  logic         coleq_write;
  logic [7:0]   coleq_address;
  logic [127:0] coleq_data;
  logic         roweq_write;
  logic [5:0]   roweq_address;
  logic [255:0] roweq_data;
  logic         prefix_write;
  logic [7:0]   prefix_address;
  logic [31:0]  prefix_data;

  sce_load_unit dut (.*);

  // ==========================================================================
  // Memories and reference
  // ==========================================================================

  logic [127:0] store_memory  [1024];
  logic [127:0] coleq_memory  [256];
  logic [255:0] roweq_memory  [64];
  logic [31:0]  prefix_memory [256];
  int           writes [4];
  int           errors = 0;
  int           last_prefix_address = -1;
  int           cycle = 0;
  int           last_write_cycle = 0;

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

  // writes are one-cycle requests; sampled away from the edge
  always @(negedge clk) begin
    cycle++;
    if (store_write || coleq_write || roweq_write || prefix_write) begin
      last_write_cycle = cycle;
    end
    if (store_write) begin
      store_memory[store_address] = store_data;
      writes[0]++;
    end
    if (coleq_write) begin
      coleq_memory[coleq_address] = coleq_data;
      writes[1]++;
    end
    if (roweq_write) begin
      roweq_memory[roweq_address] = roweq_data;
      writes[2]++;
    end
    if (prefix_write) begin
      prefix_memory[prefix_address] = prefix_data;
      writes[3]++;
      if (int'(prefix_address) != last_prefix_address + 1) begin
        $error("prefix entry %0d written after %0d", prefix_address, last_prefix_address);
        errors++;
      end
      last_prefix_address = int'(prefix_address);
    end
    if (int'(store_write) + int'(coleq_write) + int'(roweq_write) + int'(prefix_write) > 1) begin
      $error("two targets written in one cycle");
      errors++;
    end
  end

  // ==========================================================================
  // Stream source
  // ==========================================================================

  // Offers the queued beats with random gaps, holding each until taken.
  logic [127:0] beats_out [$];
  int           gap_percent = 30;
  int           transfers = 0;
  int           prefix_spacing_min = 1000;
  int           cycles_since_transfer = 0;
  bit           hold_valid = 1'b0;

  initial begin
    bit taken;
    bit ready_before;
    ready_before = 1'b0;
    forever begin
      @(negedge clk);
      taken = pk_valid & ready_before;
      ready_before = pk_ready;
      cycles_since_transfer++;
      if (taken) begin
        void'(beats_out.pop_front());
        transfers++;
        if (load_target == TARGET_PREFIX && cycles_since_transfer < prefix_spacing_min) begin
          prefix_spacing_min = cycles_since_transfer;
        end
        cycles_since_transfer = 0;
      end
      if (beats_out.size() != 0 && (pk_valid && !taken || hold_valid || $urandom_range(0, 99) >= gap_percent)) begin
        pk_valid = 1'b1;
        pk_data  = beats_out[0];
      end else begin
        pk_valid = hold_valid;
        pk_data  = {4{$urandom}};
      end
    end
  end

  // ==========================================================================
  // Sequencer actions
  // ==========================================================================

  task automatic start_load(input logic [1:0] target, input int count);
    @(negedge clk);
    load_start  = 1'b1;
    load_target = target;
    load_beats  = 11'(count);
    @(negedge clk);
    load_start  = 1'b0;
    if (!load_active || target_valid[target]) begin
      $error("load of target %0d not accepted", target);
      errors++;
    end
  endtask

  task automatic finish_load();
    int waited;
    waited = 0;
    while (load_active) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) begin
        $error("load never completed");
        errors++;
        return;
      end
    end
    // the flags change with the last write request
    #0.1;
    if ((load_target == TARGET_STORE || load_target == TARGET_COLEQ) &&
        (last_write_cycle != cycle || !target_valid[load_target])) begin
      $error("load ended in cycle %0d, last write in %0d", cycle, last_write_cycle);
      errors++;
    end
    repeat (2) @(negedge clk);
    if (beats_out.size() != 0) begin
      $error("load completed with %0d beats left", beats_out.size());
      errors++;
    end
  endtask

  task automatic run_load(input logic [1:0] target, input logic [127:0] beats [$]);
    foreach (beats[index]) begin
      beats_out.push_back(beats[index]);
    end
    start_load(target, beats.size());
    finish_load();
  endtask

  function automatic logic [31:0] random_lane();
    case ($urandom_range(0, 7))
      0: return FIELD_P;
      1: return FIELD_P - 1;
      2: return 32'h7FFF_FFFF;
      3: return 32'hFFFF_FFFF;
      4: return 32'h8000_0000 | FIELD_P;
      default: return $urandom;
    endcase
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_lane(), random_lane(), random_lane(), random_lane()};
  endfunction

  // prefix beat from four end offsets, with junk above bit 12
  function automatic logic [127:0] prefix_beat(input int ends [4]);
    logic [127:0] beat;
    for (int lane = 0; lane < 4; lane++) begin
      beat[32*lane +: 32] = {19'($urandom), 13'(ends[lane])};
    end
    return beat;
  endfunction

  task automatic check_prefix(input int ends [$], input bit bad);
    int n;
    int previous;
    n = 0;
    previous = 0;
    foreach (ends[column]) begin
      if (ends[column] != previous && ends[column] >= previous && ends[column] <= 4096) begin
        if (!bad && prefix_memory[n] !== {11'd0, 8'(column), 13'(ends[column])}) begin
          $error("prefix entry %0d is %h, column %0d end %0d", n, prefix_memory[n], column, ends[column]);
          errors++;
        end
        n++;
      end
      previous = ends[column];
    end
    if (!bad && (prefix_entries !== 9'(n) || prefix_beats !== 7'(ends.size() / 4))) begin
      $error("prefix load: N %0d beats %0d, expected %0d %0d", prefix_entries, prefix_beats, n, ends.size() / 4);
      errors++;
    end
    if (offset_error !== bad || target_valid[TARGET_PREFIX] !== !bad) begin
      $error("prefix load: offset error %b valid %b, expected error %b", offset_error, target_valid[3], bad);
      errors++;
    end
  endtask

  task automatic load_prefix(input int ends [$], input bit bad);
    logic [127:0] beats [$];
    int group [4];
    for (int index = 0; index < ends.size(); index += 4) begin
      for (int lane = 0; lane < 4; lane++) begin
        group[lane] = ends[index + lane];
      end
      beats.push_back(prefix_beat(group));
    end
    last_prefix_address = -1;
    run_load(TARGET_PREFIX, beats);
    check_prefix(ends, bad);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    logic [127:0] beats [$];
    logic [127:0] old_coleq [256];
    logic [255:0] old_roweq [64];
    int           ends [$];
    int           count;

    #20.0;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (pk_ready || load_active || target_valid != 0) begin
      $error("not idle after reset");
      errors++;
    end

    // beats offered with no load active are not taken
    hold_valid = 1'b1;
    repeat (20) @(negedge clk);
    hold_valid = 1'b0;
    if (transfers != 0) begin
      $error("beat taken with no load active");
      errors++;
    end

    // store, every lane reduced
    beats.delete();
    for (int index = 0; index < 1024; index++) begin
      beats.push_back(random_beat());
    end
    run_load(TARGET_STORE, beats);
    foreach (beats[index]) begin
      if (store_memory[index] !== reduce_beat(beats[index])) begin
        $error("store word %0d is %h, expected %h", index, store_memory[index], reduce_beat(beats[index]));
        errors++;
      end
    end
    if (writes[0] != 1024 || target_valid !== 4'b0001) begin
      $error("store load: %0d writes, valid %b", writes[0], target_valid);
      errors++;
    end

    // column-eq, full and then short
    beats.delete();
    for (int index = 0; index < 256; index++) begin
      beats.push_back(random_beat());
    end
    gap_percent = 0;
    run_load(TARGET_COLEQ, beats);
    old_coleq = coleq_memory;
    beats.delete();
    for (int index = 0; index < 10; index++) begin
      beats.push_back(random_beat());
    end
    gap_percent = 60;
    run_load(TARGET_COLEQ, beats);
    for (int index = 0; index < 256; index++) begin
      if (coleq_memory[index] !== (index < 10 ? reduce_beat(beats[index]) : old_coleq[index])) begin
        $error("column-eq word %0d wrong", index);
        errors++;
      end
    end
    if (writes[1] != 266 || target_valid !== 4'b0011) begin
      $error("column-eq loads: %0d writes, valid %b", writes[1], target_valid);
      errors++;
    end

    // row-eq, written on each high beat; an odd count leaves its last half unwritten
    beats.delete();
    for (int index = 0; index < 128; index++) begin
      beats.push_back(random_beat());
    end
    gap_percent = 20;
    run_load(TARGET_ROWEQ, beats);
    for (int word = 0; word < 64; word++) begin
      if (roweq_memory[word] !== {reduce_beat(beats[2*word + 1]), reduce_beat(beats[2*word])}) begin
        $error("row-eq word %0d wrong", word);
        errors++;
      end
    end
    old_roweq = roweq_memory;
    beats.delete();
    for (int index = 0; index < 5; index++) begin
      beats.push_back(random_beat());
    end
    run_load(TARGET_ROWEQ, beats);
    for (int word = 0; word < 64; word++) begin
      if (roweq_memory[word] !== (word < 2 ? {reduce_beat(beats[2*word + 1]), reduce_beat(beats[2*word])}
                                           : old_roweq[word])) begin
        $error("row-eq word %0d wrong after a short load", word);
        errors++;
      end
    end
    if (writes[2] != 66 || target_valid !== 4'b0111) begin
      $error("row-eq loads: %0d writes, valid %b", writes[2], target_valid);
      errors++;
    end

    // prefix, 256 columns of 16 rows, pk_valid held high
    gap_percent = 0;
    ends.delete();
    for (int column = 0; column < 256; column++) begin
      ends.push_back(16 * (column + 1));
    end
    load_prefix(ends, 1'b0);
    if (prefix_spacing_min < 5) begin
      $error("prefix beats taken %0d cycles apart", prefix_spacing_min);
      errors++;
    end

    // prefix with empty columns, ending on 4,096 exactly
    gap_percent = 40;
    ends.delete();
    ends = '{0, 0, 5, 5, 5, 6, 64, 64, 65, 65, 129, 200, 200, 200, 200, 4096};
    load_prefix(ends, 1'b0);
    ends.delete();
    count = 0;
    for (int column = 0; column < 40; column++) begin
      if ($urandom_range(0, 2) != 0) begin
        count += $urandom_range(0, 100);
      end
      ends.push_back(count);
    end
    load_prefix(ends, 1'b0);

    // offset errors: a decrease, then an end past 4,096; the load still completes
    ends = '{3, 9, 9, 8, 20, 30, 40, 50};
    load_prefix(ends, 1'b1);
    ends = '{1, 2, 3, 4, 100, 4097, 4097, 4097};
    load_prefix(ends, 1'b1);
    ends = '{1, 2, 3, 4, 5, 6, 7, 4090};
    load_prefix(ends, 1'b0);
    ends = '{1, 2, 3, 4, 5, 6, 7, 3};
    load_prefix(ends, 1'b1);
    ends = '{10, 20, 30, 40};
    load_prefix(ends, 1'b0);

    // a source that offers more beats than the count keeps the rest
    gap_percent = 0;
    beats.delete();
    for (int index = 0; index < 12; index++) begin
      beats.push_back(random_beat());
    end
    foreach (beats[index]) begin
      beats_out.push_back(beats[index]);
    end
    count = transfers;
    start_load(TARGET_STORE, 9);
    while (load_active) @(negedge clk);
    repeat (10) @(negedge clk);
    if (transfers != count + 9 || pk_ready || beats_out.size() != 3 || store_memory[8] !== reduce_beat(beats[8])) begin
      $error("a load of 9 beats took %0d", transfers - count);
      errors++;
    end
    beats_out.delete();

    // a load of a locked target waits with pk_ready low
    gap_percent = 0;
    lock = 4'b0010;
    beats.delete();
    for (int index = 0; index < 6; index++) begin
      beats.push_back(random_beat());
    end
    foreach (beats[index]) begin
      beats_out.push_back(beats[index]);
    end
    count = transfers;
    start_load(TARGET_COLEQ, 6);
    repeat (50) begin
      @(negedge clk);
      if (pk_ready || !load_active) begin
        $error("locked load: ready %b active %b", pk_ready, load_active);
        errors++;
      end
    end
    lock = 4'b1101;
    finish_load();
    lock = 4'b0000;
    if (transfers != count + 6 || coleq_memory[5] !== reduce_beat(beats[5]) || !target_valid[1]) begin
      $error("locked load did not complete");
      errors++;
    end

    // a start while a load runs is ignored
    gap_percent = 50;
    beats.delete();
    for (int index = 0; index < 100; index++) begin
      beats.push_back(random_beat());
    end
    foreach (beats[index]) begin
      beats_out.push_back(beats[index]);
    end
    start_load(TARGET_STORE, 100);
    repeat (30) @(negedge clk);
    load_start  = 1'b1;
    load_target = TARGET_PREFIX;
    load_beats  = 11'd3;
    @(negedge clk);
    load_start  = 1'b0;
    load_target = TARGET_STORE;
    finish_load();
    if (target_valid !== 4'b1111 || store_memory[99] !== reduce_beat(beats[99])) begin
      $error("a second start disturbed the load: valid %b", target_valid);
      errors++;
    end

    // a core reset mid-load ends it and clears the flags
    beats.delete();
    for (int index = 0; index < 64; index++) begin
      beats.push_back(random_beat());
    end
    foreach (beats[index]) begin
      beats_out.push_back(beats[index]);
    end
    start_load(TARGET_STORE, 64);
    repeat (20) @(negedge clk);
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    beats_out.delete();
    if (load_active || pk_ready || target_valid !== 4'b0000 || offset_error || prefix_entries != 0 ||
        prefix_beats != 0) begin
      $error("core reset left state: active %b ready %b valid %b", load_active, pk_ready, target_valid);
      errors++;
    end
    ends = '{1, 1, 2, 4};
    load_prefix(ends, 1'b0);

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
