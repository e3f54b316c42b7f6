// ----------------------------------------------------------------------------
// sce_apb_regs_tb.sv  Unit testbench of the APB registers
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module sce_apb_regs_tb;

  import sce_pkg::*;

  localparam logic [11:0] ID      = 12'h000;
  localparam logic [11:0] COLUMNS = 12'h004;
  localparam logic [11:0] LOAD    = 12'h008;
  localparam logic [11:0] START   = 12'h00C;
  localparam logic [11:0] STATUS  = 12'h010;
  localparam logic [11:0] LATENCY = 12'h014;
  localparam logic [11:0] CYCLES  = 12'h018;
  localparam logic [11:0] DROPPED = 12'h01C;
  localparam logic [11:0] VERDICT = 12'h020;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;
  logic reset;
  logic preset;

  real clk_high = 0.471;
  real clk_low  = 0.472;

  initial begin
    #0.3;
    forever begin
      #(clk_high) clk = 1'b1;
      #(clk_low) clk = 1'b0;
    end
  end

  initial begin
    #1.1;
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
  // Devices under test
  // ==========================================================================

  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [11:0] apb_paddr   = '0;
  logic [31:0] apb_pwdata  = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        req_valid;
  logic [1:0]  req_op;
  logic [1:0]  req_target;
  logic [10:0] req_beats;
  logic [8:0]  req_columns;
  logic        req_pending;
  logic        reply_valid;
  logic        reply_aborted;
  logic [2:0]  reply_verdict;
  logic [7:0]  reply_latency;
  logic [31:0] reply_cycles;
  logic [15:0] reply_dropped;
  logic        core_in_reset_p;
  logic        core_busy         = 1'b0;
  logic        core_loading      = 1'b0;
  logic [3:0]  core_valid        = 4'd0;
  logic        core_offset_error = 1'b0;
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

  sce_apb_regs dut (.*);

  sce_cmd_handshake u_cmd_handshake (.*);

  // ==========================================================================
  // Sequencer model
  // ==========================================================================

  int          errors      = 0;
  int          commands    = 0;
  int          model_delay = 0;
  int          countdown   = 0;
  logic [2:0]  model_verdict = VERDICT_ACCEPTED;
  logic [1:0]  last_op;
  logic [1:0]  last_target;
  logic [10:0] last_beats;
  logic [8:0]  last_columns;

  assign cmd_done     = (cmd_valid & (model_delay == 0)) | (countdown == 1);
  assign done_verdict = model_verdict;
  assign done_latency = 8'hA5;
  assign done_cycles  = 32'hDEAD_BEEF;
  assign done_dropped = 16'hBEEF;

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
        commands++;
        last_op      <= cmd_op;
        last_target  <= cmd_target;
        last_beats   <= cmd_beats;
        last_columns <= cmd_columns;
        countdown    <= model_delay;
      end
    end
  end

  // pslverr only with pready; pready low once the APB reset has acted
  bit preset_last  = 1'b0;
  bit preset_acted = 1'b0;

  always @(posedge pclk) begin
    if (preset_acted && apb_pslverr && !apb_pready) begin
      $error("pslverr without pready");
      errors++;
    end
    preset_acted = preset_acted | preset_last;
    if (preset_last && preset && apb_pready) begin
      $error("pready during the APB reset");
      errors++;
    end
    preset_last = preset;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  // Called just after a rising edge; returns just after the edge that ends
  // the transfer, so calls in a row run back to back.
  logic [31:0] read_data;
  logic        error_seen;
  int          waits;

  task automatic apb(input bit write, input logic [11:0] address, input logic [31:0] data);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge pclk);
    #0.2;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (apb_pready) begin
        break;
      end
      waits++;
      if (waits > 500) begin
        $error("transfer at %h never ended", address);
        errors++;
        break;
      end
    end
    read_data  = apb_prdata;
    error_seen = apb_pslverr;
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata  = 32'hxxxx_xxxx;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge pclk);
    #0.2;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] value, input bit error);
    apb(1'b0, address, 32'd0);
    if (read_data !== value || error_seen !== error) begin
      $error("read %h: %h error %b, expected %h error %b", address, read_data, error_seen, value, error);
      errors++;
    end
  endtask

  task automatic expect_write(input logic [11:0] address, input logic [31:0] value, input bit error);
    apb(1'b1, address, value);
    if (error_seen !== error) begin
      $error("write %h: error %b, expected %b", address, error_seen, error);
      errors++;
    end
  endtask

  task automatic expect_plain_timing(input logic [11:0] address);
    apb(1'b0, address, 32'd0);
    if (waits != 0) begin
      $error("plain read of %h took %0d wait cycles", address, waits);
      errors++;
    end
  endtask

  task automatic expect_command(input int count, input logic [1:0] op);
    repeat (3) @(posedge clk);
    if (commands != count || last_op !== op) begin
      $error("core saw %0d commands, last op %0d; expected %0d, op %0d", commands, last_op, count, op);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int count;

    // an access held through the APB reset is answered once it ends
    #3.0;
    apb_psel    = 1'b1;
    apb_penable = 1'b1;
    apb_paddr   = ID;
    #40.0;
    rst_n   = 1'b1;
    presetn = 1'b1;
    @(posedge pclk iff apb_pready);
    if (apb_prdata !== 32'h5CE0_0401) begin
      $error("held access after reset read %h", apb_prdata);
      errors++;
    end
    #0.2;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    idle(6);

    // ID and plain timing
    expect_read(ID, 32'h5CE0_0401, 1'b0);
    expect_plain_timing(ID);
    expect_plain_timing(STATUS);
    expect_plain_timing(VERDICT);
    expect_write(ID, 32'h0, 1'b1);
    expect_read(ID, 32'h5CE0_0401, 1'b0);

    // COLUMNS
    expect_read(COLUMNS, 32'd0, 1'b0);
    expect_write(COLUMNS, 32'hFFFF_FFFF, 1'b0);
    expect_read(COLUMNS, 32'h1FF, 1'b0);
    expect_write(COLUMNS, 32'h0000_00AB, 1'b0);
    expect_read(COLUMNS, 32'hAB, 1'b0);

    // read-only registers and unlisted addresses
    expect_read(VERDICT, 32'd0, 1'b0);
    expect_write(VERDICT, 32'h7, 1'b1);
    expect_write(LATENCY, 32'h1, 1'b1);
    expect_write(CYCLES, 32'h1, 1'b1);
    expect_write(DROPPED, 32'h1, 1'b1);
    expect_read(12'h024, 32'd0, 1'b1);
    expect_read(12'h0FC, 32'd0, 1'b1);
    expect_read(12'hFFC, 32'd0, 1'b1);
    expect_read(12'h001, 32'd0, 1'b1);
    expect_read(12'h80C, 32'd0, 1'b1);
    expect_write(12'h006, 32'h1, 1'b1);
    expect_write(12'h40C, 32'h1, 1'b1);
    expect_read(LOAD, 32'd0, 1'b0);
    expect_read(START, 32'd0, 1'b0);
    repeat (3) @(posedge clk);
    if (commands != 0) begin
      $error("a plain access reached the core");
      errors++;
    end

    // status bits, one at a time
    expect_read(STATUS, 32'h0, 1'b0);
    for (int bit_index = 1; bit_index < 8; bit_index++) begin
      {core_offset_error, core_valid, core_loading, core_busy} = 7'(1 << (bit_index - 1));
      idle(3);
      expect_read(STATUS, 32'(1 << bit_index), 1'b0);
    end
    {core_offset_error, core_valid, core_loading, core_busy} = 7'd0;
    idle(3);

    // LOAD, accepted and refused
    expect_write(LOAD, 32'hFD55_FFFE, 1'b0);
    expect_command(1, OP_LOAD);
    if (last_target !== 2'd2 || last_beats !== 11'h555) begin
      $error("LOAD fields %0d %h", last_target, last_beats);
      errors++;
    end
    expect_read(VERDICT, 32'd0, 1'b0);
    model_verdict = VERDICT_BAD_LOAD;
    expect_write(LOAD, 32'h0000_0003, 1'b1);
    expect_command(2, OP_LOAD);
    expect_read(VERDICT, 32'd6, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);
    expect_write(STATUS, 32'hFFFF_FEFF, 1'b0);
    expect_read(STATUS, 32'h100, 1'b0);
    expect_write(STATUS, 32'h0000_0100, 1'b0);
    expect_read(STATUS, 32'h000, 1'b0);

    // START carries COLUMNS; every refusal code ends in an error
    count = 2;
    for (int code = 0; code < 7; code++) begin
      model_verdict = 3'(code);
      expect_write(COLUMNS, 32'(code * 33 + 1), 1'b0);
      expect_write(START, 32'h0, code != 0);
      count++;
      expect_command(count, OP_START);
      if (last_columns !== 9'(code * 33 + 1)) begin
        $error("START columns %0d", last_columns);
        errors++;
      end
      expect_read(VERDICT, 32'(code), 1'b0);
    end
    expect_write(STATUS, 32'h300, 1'b0);

    // snapshots return the core's figures and leave VERDICT alone
    expect_read(LATENCY, 32'hA5, 1'b0);
    $display("snapshot read: %0d wait cycles", waits);
    if (waits > 5) begin
      $error("snapshot read took %0d wait cycles", waits);
      errors++;
    end
    count++;
    expect_command(count, OP_SNAPSHOT);
    expect_read(CYCLES, 32'hDEAD_BEEF, 1'b0);
    expect_read(DROPPED, 32'hBEEF, 1'b0);
    count += 2;
    expect_command(count, OP_SNAPSHOT);
    expect_read(VERDICT, 32'd6, 1'b0);
    expect_read(STATUS, 32'h0, 1'b0);
    model_verdict = VERDICT_ACCEPTED;

    // back to back: COLUMNS then START, then LOAD while the last acknowledge falls
    expect_write(COLUMNS, 32'h100, 1'b0);
    expect_write(START, 32'h0, 1'b0);
    expect_write(LOAD, 32'h0040_0003, 1'b0);
    count += 2;
    expect_command(count, OP_LOAD);
    if (last_beats !== 11'd64 || last_target !== 2'd3) begin
      $error("back-to-back LOAD fields %0d %0d", last_target, last_beats);
      errors++;
    end

    // with a slow core clock the next command waits for the acknowledge to fall
    clk_high = 5.0;
    clk_low  = 5.0;
    idle(4);
    expect_write(START, 32'h0, 1'b0);
    expect_write(LOAD, 32'h0020_0001, 1'b0);
    count += 2;
    repeat (3) @(posedge clk);
    if (commands != count || last_op !== OP_LOAD || last_beats !== 11'd32) begin
      $error("back-to-back commands on a slow core clock: %0d commands", commands);
      errors++;
    end
    clk_high = 0.471;
    clk_low  = 0.472;
    idle(4);

    // commands and snapshots while the core is in reset
    rst_n = 1'b0;
    idle(5);
    expect_read(STATUS, 32'h1, 1'b0);
    expect_write(LOAD, 32'h0010_0001, 1'b1);
    expect_read(VERDICT, 32'd7, 1'b0);
    expect_read(STATUS, 32'h101, 1'b0);
    expect_write(STATUS, 32'h100, 1'b0);
    expect_read(CYCLES, 32'd0, 1'b1);
    expect_read(STATUS, 32'h1, 1'b0);
    rst_n = 1'b1;
    idle(6);
    expect_read(STATUS, 32'h0, 1'b0);
    expect_command(count, OP_LOAD);

    // a core reset while a command is pending aborts it
    model_delay = 300;
    fork
      expect_write(START, 32'h0, 1'b1);
      begin
        @(posedge clk iff cmd_valid);
        #20.0;
        rst_n = 1'b0;
        #30.0;
        rst_n = 1'b1;
      end
    join
    model_delay = 0;
    count++;
    expect_command(count, OP_START);
    expect_read(VERDICT, 32'd7, 1'b0);
    expect_read(STATUS, 32'h200, 1'b0);
    idle(4);

    // a snapshot is aborted alike, reads zero and sets no status bit
    expect_write(STATUS, 32'h300, 1'b0);
    model_delay = 300;
    fork
      expect_read(LATENCY, 32'd0, 1'b1);
      begin
        @(posedge clk iff cmd_valid);
        rst_n = 1'b0;
        #30.0;
        rst_n = 1'b1;
      end
    join
    model_delay = 0;
    count++;
    idle(8);
    expect_read(STATUS, 32'h0, 1'b0);
    idle(4);

    // an APB reset clears COLUMNS, VERDICT and STATUS bits 8 and 9
    model_verdict = VERDICT_BUSY;
    expect_write(COLUMNS, 32'h55, 1'b0);
    expect_write(START, 32'h0, 1'b1);
    count++;
    expect_read(STATUS, 32'h100, 1'b0);
    model_verdict = VERDICT_ACCEPTED;
    presetn = 1'b0;
    #30.0;
    presetn = 1'b1;

    // a transfer set up in the first cycle after the reset ends
    @(posedge pclk iff !preset);
    #0.2;
    expect_read(STATUS, 32'h1, 1'b0);
    expect_read(COLUMNS, 32'h0, 1'b0);
    expect_read(VERDICT, 32'h0, 1'b0);
    expect_read(STATUS, 32'h0, 1'b0);
    presetn = 1'b0;
    #30.0;
    presetn = 1'b1;
    @(posedge pclk iff !preset);
    #0.2;
    expect_write(START, 32'h0, 1'b0);
    count++;
    expect_command(count, OP_START);
    if (last_columns !== 9'd0) begin
      $error("START after APB reset carried columns %0d", last_columns);
      errors++;
    end

    // a core reset alone leaves the APB registers
    expect_write(COLUMNS, 32'h77, 1'b0);
    rst_n = 1'b0;
    #30.0;
    rst_n = 1'b1;
    idle(8);
    expect_read(COLUMNS, 32'h77, 1'b0);

    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

  initial begin
    #100000.0;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
