// ----------------------------------------------------------------------------
// sce_sram_gated_tb.sv  Gated SRAM wrappers unit testbench
// ----------------------------------------------------------------------------

// Tests sce_sram_256x128, sce_sram_256x32 and sce_sram_64x256 of the
// low-power derivative, each with its macro model and macro clock gate.

// ============================================================================
// One wrapper with its driver and checker
// ============================================================================

module sce_sram_gated_lane #(
  parameter int    WIDTH = 128,
  parameter int    WORDS = 256,
  parameter string NAME  = "sce_sram_256x128"
) (
  input logic        clk,
  input logic        test_enable,
  input int unsigned pattern,
  input int unsigned access_load,
  input int unsigned write_load,
  input logic        sweep
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int ADDRESS_BITS = $clog2(WORDS);

  // access patterns, set by the testbench top
  localparam int unsigned RANDOM    = 0;
  localparam int unsigned EVERY     = 1;
  localparam int unsigned ALTERNATE = 2;
  localparam int unsigned NONE      = 3;

  logic                    enable     = 1'b0;
  logic                    write      = 1'b0;
  logic [ADDRESS_BITS-1:0] address    = '0;
  logic [WIDTH-1:0]        write_data = '0;
  logic [WIDTH-1:0]        read_data;
  logic                    macro_clock;

  if (WIDTH == 128 && WORDS == 256) begin : g_wrapper
    sce_sram_256x128 dut (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data)
    );
    assign macro_clock = dut.u_macro.clk;
  end else if (WIDTH == 32 && WORDS == 256) begin : g_wrapper
    sce_sram_256x32 dut (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data)
    );
    assign macro_clock = dut.u_macro.clk;
  end else if (WIDTH == 256 && WORDS == 64) begin : g_wrapper
    sce_sram_64x256 dut (
      .clk         (clk),
      .test_enable (test_enable),
      .enable      (enable),
      .write       (write),
      .address     (address),
      .write_data  (write_data),
      .read_data   (read_data)
    );
    assign macro_clock = dut.u_macro.clk;
  end else begin : g_wrapper
    initial $fatal(1, "no gated wrapper of %0dx%0d", WORDS, WIDTH);
  end

  int unsigned errors            = 0;
  int unsigned cycle             = 0;
  int unsigned function_checks   = 0;
  int unsigned test_checks       = 0;
  int unsigned accesses          = 0;
  int unsigned reads_checked     = 0;
  int unsigned writes_checked    = 0;
  int unsigned holds_checked     = 0;
  int unsigned changes_checked   = 0;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s cycle %0d: %s", NAME, cycle, text);
    end
  endtask

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int index = 0; index < WIDTH; index += 32) begin
      word[index +: 32] = $urandom;
    end
    return word;
  endfunction

  // ==========================================================================
  // Driver
  // ==========================================================================

  // Inputs change just after the rising edge, as from the block's registers.
  // Outside an access the other inputs still move, and must be ignored.
  logic [ADDRESS_BITS-1:0] next_address = '0;

  always @(posedge clk) begin
    logic access;
    case (pattern)
      EVERY:     access = 1'b1;
      ALTERNATE: access = cycle[0];
      NONE:      access = 1'b0;
      default:   access = ($urandom % 100) < access_load;
    endcase
    enable     <= access;
    write      <= access ? (($urandom % 100) < write_load) : 1'($urandom);
    address    <= sweep ? next_address : ADDRESS_BITS'($urandom);
    write_data <= random_word();
    if (access && sweep) begin
      next_address = next_address + 1'b1;
    end
  end

  // ==========================================================================
  // Macro clock
  // ==========================================================================

  // The clock rises at odd nanoseconds, so a gated edge anywhere else is a
  // glitch.
  int unsigned edges     = 0;
  longint      edge_time = -1;

  always @(posedge macro_clock) begin
    edges++;
    edge_time = $time;
    if ($time % 2 != 1) begin
      fail($sformatf("macro clock rises at %0t, off the clock's rising edge", $time));
    end
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  logic [WIDTH-1:0] stored [WORDS];
  bit               known  [WORDS];
  logic [WIDTH-1:0] expected;
  bit               expected_known = 1'b0;

  // inputs in force at the last rising edge
  logic                    held_enable  = 1'b0;
  logic                    held_write   = 1'b0;
  logic                    held_test    = 1'b0;
  logic [ADDRESS_BITS-1:0] held_address = '0;
  logic [WIDTH-1:0]        held_data    = '0;

  // read data moves only at a macro clock edge
  always @(read_data) begin
    if ($time != 0) begin
      changes_checked++;
      if ($time != edge_time) begin
        fail($sformatf("read data changes at %0t without a macro clock edge", $time));
      end
    end
  end

  // Checked at the falling edge, half a cycle after the rising edge
  always @(negedge clk) begin
    int unsigned expected_edges;
    string       kind;
    cycle++;

    // gate
    expected_edges = (held_enable || held_test) ? 1 : 0;
    if ($isunknown(macro_clock)) begin
      fail("macro clock unknown");
    end
    if (edges != expected_edges) begin
      fail($sformatf("%0d macro clock edges with enable %b and test_enable %b, expected %0d", edges,
                     held_enable, held_test, expected_edges));
    end
    if (held_test) begin
      test_checks++;
    end else begin
      function_checks++;
    end
    edges = 0;

    // A clocked cycle without chip enable makes the model drive X, which is
    // expected in scan shift only.
    if (held_enable) begin
      accesses++;
      expected       = stored[held_address];
      expected_known = known[held_address];
      if (held_write) begin
        stored[held_address] = held_data;
        known[held_address]  = 1'b1;
      end
    end else if (held_test) begin
      expected_known = 1'b0;
    end

    // read data
    if (expected_known) begin
      if ($isunknown(read_data) || read_data !== expected) begin
        if (!held_enable) begin
          kind = "an idle cycle";
        end else if (held_write) begin
          kind = "a write";
        end else begin
          kind = "a read";
        end
        fail($sformatf("read data %h after %s, expected %h", read_data, kind, expected));
      end
      if (!held_enable) begin
        holds_checked++;
      end else if (held_write) begin
        writes_checked++;
      end else begin
        reads_checked++;
      end
    end

    held_enable  = enable;
    held_write   = write;
    held_test    = test_enable;
    held_address = address;
    held_data    = write_data;
  end

  function automatic int unsigned checks();
    return function_checks + test_checks + reads_checked + writes_checked + holds_checked + changes_checked;
  endfunction

  task automatic report();
    $display("%s: %0d edge checks (%0d with test_enable low, %0d high), %0d accesses", NAME,
             function_checks + test_checks, function_checks, test_checks, accesses);
    $display("%s: %0d reads, %0d write cycles, %0d held words and %0d read data changes checked, %0d errors",
             NAME, reads_checked, writes_checked, holds_checked, changes_checked, errors);
    if (function_checks == 0 || test_checks == 0 || reads_checked == 0 || writes_checked == 0 ||
        holds_checked == 0) begin
      fail("a kind of check never ran");
    end
  endtask

endmodule

// ============================================================================
// Testbench
// ============================================================================

module sce_sram_gated_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned RANDOM    = 0;
  localparam int unsigned EVERY     = 1;
  localparam int unsigned ALTERNATE = 2;
  localparam int unsigned NONE      = 3;

  logic        clk         = 1'b0;
  logic        test_enable = 1'b0;
  int unsigned pattern     = NONE;
  int unsigned access_load = 0;
  int unsigned write_load  = 0;
  logic        sweep       = 1'b0;

  always #1 clk = ~clk;

  sce_sram_gated_lane #(.WIDTH(128), .WORDS(256), .NAME("sce_sram_256x128")) u_256x128 (
    .clk, .test_enable, .pattern, .access_load, .write_load, .sweep
  );

  sce_sram_gated_lane #(.WIDTH(32), .WORDS(256), .NAME("sce_sram_256x32")) u_256x32 (
    .clk, .test_enable, .pattern, .access_load, .write_load, .sweep
  );

  sce_sram_gated_lane #(.WIDTH(256), .WORDS(64), .NAME("sce_sram_64x256")) u_64x256 (
    .clk, .test_enable, .pattern, .access_load, .write_load, .sweep
  );

  // The traffic settings change at the falling edge, and scan_en just after
  // the rising edge, as from a pin's register.
  task automatic traffic(input int unsigned kind, input int unsigned load, input int unsigned writes,
                         input logic in_order, input int unsigned cycles);
    @(negedge clk);
    pattern     = kind;
    access_load = load;
    write_load  = writes;
    sweep       = in_order;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic set_test_enable(input logic value);
    @(posedge clk);
    test_enable <= value;
  endtask

  initial begin
    int unsigned checks;
    int unsigned errors;

    // function mode
    traffic(NONE, 0, 0, 1'b0, 4);
    traffic(EVERY, 0, 100, 1'b1, 256);
    traffic(EVERY, 0, 0, 1'b1, 256);
    traffic(RANDOM, 5, 50, 1'b0, 2000);
    traffic(ALTERNATE, 0, 50, 1'b0, 500);
    traffic(RANDOM, 90, 50, 1'b0, 2000);
    traffic(RANDOM, 50, 30, 1'b0, 4000);
    traffic(NONE, 0, 0, 1'b0, 200);
    traffic(EVERY, 0, 0, 1'b1, 256);

    // scan_en high, every gate open
    set_test_enable(1'b1);
    traffic(NONE, 0, 0, 1'b0, 100);
    traffic(RANDOM, 30, 50, 1'b0, 1000);
    traffic(EVERY, 0, 0, 1'b1, 256);
    traffic(ALTERNATE, 0, 50, 1'b0, 200);

    // scan_en toggling under traffic
    for (int index = 0; index < 300; index++) begin
      set_test_enable(1'($urandom));
      traffic(RANDOM, 40, 40, 1'b0, $urandom % 6);
    end

    // back in function mode
    set_test_enable(1'b0);
    traffic(RANDOM, 40, 40, 1'b0, 3000);
    traffic(EVERY, 0, 0, 1'b1, 256);
    traffic(NONE, 0, 0, 1'b0, 20);

    u_256x128.report();
    u_256x32.report();
    u_64x256.report();
    checks = u_256x128.checks() + u_256x32.checks() + u_64x256.checks();
    errors = u_256x128.errors + u_256x32.errors + u_64x256.errors;
    $display("%0d checks over %0d cycles", checks, u_256x128.cycle);
    if (errors != 0) begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("UNIT PASS");
    $finish;
  end

  // watchdog
  initial begin
    #1_000_000;
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
