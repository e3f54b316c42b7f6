// ----------------------------------------------------------------------------
// sce_mul_array_tb.sv  Multiply array unit testbench
// ----------------------------------------------------------------------------

module sce_mul_array_tb #(
  parameter int MULTIPLIERS = sce_pkg::MULTIPLIERS
);

  localparam logic [30:0] P        = sce_pkg::FIELD_P;
  localparam int          TAG_BITS = 8;
  localparam int          LATENCY  = sce_pkg::MUL_LATENCY + ((MULTIPLIERS == 3) ? 2 : 1);

  logic                clk;
  logic                reset;
  logic                issue_valid;
  logic                issue_lane_mode;
  logic [3:0][30:0]    issue_a;
  logic [3:0][30:0]    issue_b;
  logic [TAG_BITS-1:0] issue_tag;
  logic                issue_ready;
  logic                result_valid;
  logic                result_lane_mode;
  logic [TAG_BITS-1:0] result_tag;
  logic [30:0]         result_sum;
  logic [3:0][30:0]    result_lanes;

  sce_mul_array #(
    .MULTIPLIERS (MULTIPLIERS),
    .TAG_BITS    (TAG_BITS)
  ) dut (
    .clk              (clk),
    .reset            (reset),
    .issue_valid      (issue_valid),
    .issue_lane_mode  (issue_lane_mode),
    .issue_a          (issue_a),
    .issue_b          (issue_b),
    .issue_tag        (issue_tag),
    .issue_ready      (issue_ready),
    .result_valid     (result_valid),
    .result_lane_mode (result_lane_mode),
    .result_tag       (result_tag),
    .result_sum       (result_sum),
    .result_lanes     (result_lanes)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Reference
  // ==========================================================================

  function automatic logic [30:0] multiply(input logic [30:0] left, input logic [30:0] right);
    logic [63:0] wide;
    wide = 64'(left) * 64'(right);
    return 31'(wide % 64'(P));
  endfunction

  // Edge values often, so that sums come close to 4p
  function automatic logic [30:0] operand();
    logic [30:0] value;
    case ($urandom % 8)
      0:       value = P - 31'd1;
      1:       value = 31'd1;
      2:       value = 31'd0;
      3:       value = P - 31'd2;
      4:       value = 31'($urandom);
      default: value = 31'($urandom) % P;
    endcase
    return value;
  endfunction

  typedef struct {
    int unsigned         cycle;
    logic                lane_mode;
    logic [TAG_BITS-1:0] tag;
    logic [30:0]         sum;
    logic [3:0][30:0]    lanes;
  } expected_t;

  expected_t   queue [$];
  int unsigned errors;

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $error("%s", text);
    end
  endtask

  // ==========================================================================
  // Driver and checker, both at the falling edge
  // ==========================================================================

  int unsigned cycle;
  int unsigned load;
  int unsigned accepted;
  int unsigned results;
  logic        holding;
  logic [7:0]  next_tag;

  task automatic step();
    expected_t entry;
    logic [63:0] total;

    @(negedge clk);
    cycle++;

    // results of the edge just passed
    if (result_valid) begin
      results++;
      if (queue.size() == 0) begin
        fail($sformatf("result with no issue in flight at cycle %0d", cycle));
      end else begin
        entry = queue.pop_front();
        if (cycle - entry.cycle != LATENCY) begin
          fail($sformatf("latency %0d, expected %0d", cycle - entry.cycle, LATENCY));
        end
        if (result_tag !== entry.tag || result_lane_mode !== entry.lane_mode) begin
          fail($sformatf("tag %h mode %b, expected %h %b", result_tag, result_lane_mode, entry.tag, entry.lane_mode));
        end
        if (entry.lane_mode && result_lanes !== entry.lanes) begin
          fail($sformatf("lanes %h, expected %h", result_lanes, entry.lanes));
        end
        if (!entry.lane_mode && result_sum !== entry.sum) begin
          fail($sformatf("sum %h, expected %h", result_sum, entry.sum));
        end
      end
    end
    if (result_valid === 1'bx) begin
      fail("result_valid unknown");
    end

    if (MULTIPLIERS >= 4 && issue_ready !== 1'b1) begin
      fail("issue_ready low with four or more multipliers");
    end

    // new issue, held until taken
    if (reset) begin
      holding     = 1'b0;
      issue_valid = 1'b0;
    end else begin
      if (!holding && ($urandom % 100) < load) begin
        holding         = 1'b1;
        issue_lane_mode = 1'($urandom);
        issue_tag       = next_tag;
        next_tag        = next_tag + 8'd1;
        for (int lane = 0; lane < 4; lane++) begin
          issue_a[lane] = operand();
          issue_b[lane] = operand();
        end
      end
      issue_valid = holding;
    end

    if (issue_valid && issue_ready) begin
      entry.cycle     = cycle;
      entry.lane_mode = issue_lane_mode;
      entry.tag       = issue_tag;
      total           = '0;
      for (int lane = 0; lane < 4; lane++) begin
        entry.lanes[lane] = multiply(issue_a[lane], issue_b[lane]);
        total             = total + 64'(entry.lanes[lane]);
      end
      entry.sum = 31'(total % 64'(P));
      queue.push_back(entry);
      accepted++;
      holding = 1'b0;
    end
  endtask

  int unsigned saturated_start;
  int unsigned saturated_cycles;
  int unsigned cycles;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      cycles = 100000;
    end
    errors      = 0;
    cycle       = 0;
    accepted    = 0;
    results     = 0;
    holding     = 1'b0;
    next_tag    = '0;
    reset       = 1'b1;
    issue_valid = 1'b0;
    issue_lane_mode = 1'b0;
    issue_a     = '0;
    issue_b     = '0;
    issue_tag   = '0;
    load        = 0;

    repeat (4) step();
    reset = 1'b0;

    // random load
    load = 60;
    repeat (cycles) step();

    // back to back
    load             = 100;
    saturated_start  = accepted;
    saturated_cycles = 4000;
    repeat (saturated_cycles) step();
    if ((accepted - saturated_start) * 4 < saturated_cycles * ((MULTIPLIERS == 3) ? 3 : 4) - 4) begin
      fail($sformatf("%0d issues taken in %0d saturated cycles", accepted - saturated_start, saturated_cycles));
    end

    // reset with issues in flight
    load = 80;
    repeat (LATENCY / 2) step();
    reset = 1'b1;
    repeat (2) step();
    queue.delete();
    repeat (3) step();
    reset = 1'b0;

    // sparse issues
    load = 15;
    repeat (cycles / 4) step();

    // drain
    load = 0;
    repeat (LATENCY + 4) step();
    if (queue.size() != 0) begin
      fail($sformatf("%0d results missing", queue.size()));
    end

    if (errors != 0) begin
      $fatal(1, "UNIT FAIL: %0d errors at %0d multipliers", errors, MULTIPLIERS);
    end
    if (MULTIPLIERS == sce_pkg::MULTIPLIERS && LATENCY != sce_pkg::ARRAY_LATENCY) begin
      $fatal(1, "UNIT FAIL: latency %0d, package gives %0d", LATENCY, sce_pkg::ARRAY_LATENCY);
    end
    $display("%0d multipliers: %0d issues, %0d results, latency %0d", MULTIPLIERS, accepted, results, LATENCY);
    $display("UNIT PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd2 * 64'd10_000_000);
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
