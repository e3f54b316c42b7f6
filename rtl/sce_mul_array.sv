// ----------------------------------------------------------------------------
// sce_mul_array.sv  Field multipliers and coefficient sums
// ----------------------------------------------------------------------------

module sce_mul_array #(
  parameter int MULTIPLIERS = sce_pkg::MULTIPLIERS,
  parameter int TAG_BITS    = 8
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                issue_valid,
  input  logic                issue_lane_mode,
  input  logic [3:0][30:0]    issue_a,
  input  logic [3:0][30:0]    issue_b,
  input  logic [TAG_BITS-1:0] issue_tag,
  output logic                issue_ready,
  output logic                result_valid,
  output logic                result_lane_mode,
  output logic [TAG_BITS-1:0] result_tag,
  output logic [30:0]         result_sum,
  output logic [3:0][30:0]    result_lanes
);

  localparam int LATENCY = sce_pkg::MUL_LATENCY;

  // Products of one issue in lane order, ready for the sum stage
  logic                assembled_valid;
  logic                assembled_lane_mode;
  logic [TAG_BITS-1:0] assembled_tag;
  logic [3:0][30:0]    assembled;

  if (MULTIPLIERS == 3) begin : g_three

    // ========================================================================
    // Three multipliers: four products over two cycles
    // ========================================================================

    // An issue is taken while at most two products of the previous one are
    // left, so every issue finishes entering the multipliers in the cycle
    // after it is taken and the latency stays fixed.
    logic [1:0]       waiting;
    logic [3:1][30:0] waiting_a;
    logic [3:1][30:0] waiting_b;
    logic             accept;
    logic [2:0][30:0] slot_a;
    logic [2:0][30:0] slot_b;
    logic [2:0][30:0] products;

    assign issue_ready = waiting != 2'd3;
    assign accept      = issue_valid && issue_ready;

    always_ff @(posedge clk) begin
      if (reset) begin
        waiting <= 2'd0;
      end else if (accept) begin
        waiting <= waiting + 2'd1;
      end else begin
        waiting <= 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (accept) begin
        waiting_a <= issue_a[3:1];
        waiting_b <= issue_b[3:1];
      end
    end

    // rest of the previous issue first
    always_comb begin
      case (waiting)
        2'd0: begin
          slot_a = issue_a[2:0];
          slot_b = issue_b[2:0];
        end
        2'd1: begin
          slot_a = {issue_a[1:0], waiting_a[3]};
          slot_b = {issue_b[1:0], waiting_b[3]};
        end
        2'd2: begin
          slot_a = {issue_a[0], waiting_a[3:2]};
          slot_b = {issue_b[0], waiting_b[3:2]};
        end
        default: begin
          slot_a = waiting_a;
          slot_b = waiting_b;
        end
      endcase
    end

    for (genvar slot = 0; slot < 3; slot++) begin : g_multiplier
      sce_field_mul u_multiplier (
        .clk     (clk),
        .a       (slot_a[slot]),
        .b       (slot_b[slot]),
        .product (products[slot])
      );
    end

    // issue pipeline, one stage past the multipliers
    logic [LATENCY:0]               valid_pipe;
    logic [LATENCY:0]               lane_mode_pipe;
    logic [LATENCY:0][1:0]          offset_pipe;
    logic [LATENCY:0][TAG_BITS-1:0] tag_pipe;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[LATENCY-1:0], accept};
      end
    end

    always_ff @(posedge clk) begin
      offset_pipe    <= {offset_pipe[LATENCY-1:0], waiting};
      lane_mode_pipe <= {lane_mode_pipe[LATENCY-1:0], issue_lane_mode};
      tag_pipe       <= {tag_pipe[LATENCY-1:0], issue_tag};
    end

    // first part of an issue, from the cycle before
    logic [2:0][30:0] previous;

    always_ff @(posedge clk) begin
      previous <= products;
    end

    // lanes 0 to 2-offset came out one cycle before the rest
    always_comb begin
      case (offset_pipe[LATENCY])
        2'd0: begin
          assembled = {products[0], previous[2:0]};
        end
        2'd1: begin
          assembled = {products[1:0], previous[2:1]};
        end
        default: begin
          assembled = {products[2:0], previous[2]};
        end
      endcase
    end

    assign assembled_valid     = valid_pipe[LATENCY];
    assign assembled_lane_mode = lane_mode_pipe[LATENCY];
    assign assembled_tag       = tag_pipe[LATENCY];

  end else begin : g_four

    // ========================================================================
    // Four multipliers: one issue a cycle
    // ========================================================================

    // The issue carries four products, so multipliers past four would have
    // no work and are not built.
    logic [3:0][30:0] products;

    assign issue_ready = 1'b1;

    for (genvar lane = 0; lane < 4; lane++) begin : g_multiplier
      sce_field_mul u_multiplier (
        .clk     (clk),
        .a       (issue_a[lane]),
        .b       (issue_b[lane]),
        .product (products[lane])
      );
    end

    // issue pipeline
    logic [LATENCY-1:0]               valid_pipe;
    logic [LATENCY-1:0]               lane_mode_pipe;
    logic [LATENCY-1:0][TAG_BITS-1:0] tag_pipe;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_pipe <= '0;
      end else begin
        valid_pipe <= {valid_pipe[LATENCY-2:0], issue_valid};
      end
    end

    always_ff @(posedge clk) begin
      lane_mode_pipe <= {lane_mode_pipe[LATENCY-2:0], issue_lane_mode};
      tag_pipe       <= {tag_pipe[LATENCY-2:0], issue_tag};
    end

    assign assembled           = products;
    assign assembled_valid     = valid_pipe[LATENCY-1];
    assign assembled_lane_mode = lane_mode_pipe[LATENCY-1];
    assign assembled_tag       = tag_pipe[LATENCY-1];

  end

  // ==========================================================================
  // Sum of four products modulo p
  // ==========================================================================

  // The sum is below 4p. All four of sum - kp (k = 0 to 3) are formed at
  // once and the largest k that leaves no borrow is taken.
  logic [33:0] partial_sum;
  logic [33:0] partial_carry;
  logic [33:0] total_sum;
  logic [33:0] total_carry;
  logic [33:0] candidate [4];
  logic [30:0] reduced;

  assign partial_sum   = {3'b0, assembled[0]} ^ {3'b0, assembled[1]} ^ {3'b0, assembled[2]};
  assign partial_carry = {2'b0, (assembled[0] & assembled[1]) | (assembled[0] & assembled[2]) | (assembled[1] & assembled[2]), 1'b0};
  assign total_sum     = partial_sum ^ partial_carry ^ {3'b0, assembled[3]};
  assign total_carry   = ((partial_sum & partial_carry) | (partial_sum & {3'b0, assembled[3]}) | (partial_carry & {3'b0, assembled[3]})) << 1;

  assign candidate[0] = total_sum + total_carry;

  for (genvar multiple = 1; multiple < 4; multiple++) begin : g_candidate
    localparam logic [33:0] OFFSET = 34'(-(64'(sce_pkg::FIELD_P) * 64'(multiple)));

    logic [33:0] offset_sum;
    logic [33:0] offset_carry;

    assign offset_sum          = total_sum ^ total_carry ^ OFFSET;
    assign offset_carry        = ((total_sum & total_carry) | (total_sum & OFFSET) | (total_carry & OFFSET)) << 1;
    assign candidate[multiple] = offset_sum + offset_carry;
  end

  always_comb begin
    if (!candidate[3][33]) begin
      reduced = candidate[3][30:0];
    end else if (!candidate[2][33]) begin
      reduced = candidate[2][30:0];
    end else if (!candidate[1][33]) begin
      reduced = candidate[1][30:0];
    end else begin
      reduced = candidate[0][30:0];
    end
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= assembled_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_lane_mode <= assembled_lane_mode;
    result_tag       <= assembled_tag;
    result_sum       <= reduced;
    result_lanes     <= assembled;
  end

endmodule
