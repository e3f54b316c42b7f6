// ----------------------------------------------------------------------------
// sce_field_mul_tb.sv  Field multiplier unit testbench
// ----------------------------------------------------------------------------

module sce_field_mul_tb;

  localparam logic [30:0] P       = sce_pkg::FIELD_P;
  localparam int          LATENCY = sce_pkg::MUL_LATENCY;
  localparam int          EDGES   = 24;

  logic        clk;
  logic [30:0] a;
  logic [30:0] b;
  logic [30:0] product;

  sce_field_mul dut (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  initial begin
    clk = 1'b0;
    forever #1 clk = ~clk;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  logic [30:0] edges [EDGES];

  initial begin
    edges[0]  = 31'd0;
    edges[1]  = 31'd1;
    edges[2]  = 31'd2;
    edges[3]  = 31'd3;
    edges[4]  = P - 31'd1;
    edges[5]  = P - 31'd2;
    edges[6]  = P - 31'd3;
    edges[7]  = 31'h4000_0000;
    edges[8]  = 31'h3FFF_FFFF;
    edges[9]  = 31'h4000_0001;
    edges[10] = 31'h0100_0000;
    edges[11] = 31'h00FF_FFFF;
    edges[12] = 31'h0100_0001;
    edges[13] = P >> 1;
    edges[14] = (P >> 1) + 31'd1;
    edges[15] = 31'h0000_FFFF;
    edges[16] = 31'h0001_0000;
    edges[17] = 31'h5555_5555;
    edges[18] = 31'h2AAA_AAAA;
    edges[19] = 31'h7EFF_FFFF;
    edges[20] = P;
    edges[21] = P + 31'd1;
    edges[22] = 31'h7FFF_FFFE;
    edges[23] = 31'h7FFF_FFFF;
  end

  // Mixes canonical, arbitrary, dense and sparse operands
  function automatic logic [30:0] random_operand(input int unsigned kind);
    logic [30:0] value;
    case (kind % 6)
      0:       value = 31'($urandom) % P;
      1:       value = 31'($urandom);
      2:       value = ~(31'($urandom) & 31'($urandom) & 31'($urandom));
      3:       value = 31'($urandom) & 31'($urandom) & 31'($urandom);
      4:       value = P - 31'd1 - (31'($urandom) >> ($urandom % 31));
      default: value = edges[$urandom % EDGES] ^ (31'd1 << ($urandom % 31));
    endcase
    return value;
  endfunction

  function automatic logic [30:0] reference(input logic [30:0] left, input logic [30:0] right);
    logic [63:0] wide;
    wide = 64'(left) * 64'(right);
    return 31'(wide % 64'(P));
  endfunction

  // ==========================================================================
  // Stimulus and check
  // ==========================================================================

  int unsigned pairs;
  int unsigned total;
  int unsigned errors;
  int unsigned checked;
  logic [30:0] expected [8];
  logic [30:0] left_operand [8];
  logic [30:0] right_operand [8];

  initial begin
    if (!$value$plusargs("pairs=%d", pairs)) begin
      pairs = 2000000;
    end
    total   = EDGES * EDGES + pairs;
    errors  = 0;
    checked = 0;
    a = '0;
    b = '0;

    for (int unsigned cycle = 0; cycle < total + LATENCY; cycle++) begin
      @(negedge clk);

      if (cycle >= LATENCY) begin
        checked++;
        if (product !== expected[(cycle-LATENCY)%8]) begin
          errors++;
          if (errors <= 10) begin
            $error("product %h for %h * %h, expected %h", product,
                   left_operand[(cycle-LATENCY)%8], right_operand[(cycle-LATENCY)%8],
                   expected[(cycle-LATENCY)%8]);
          end
        end
      end

      if (cycle < EDGES * EDGES) begin
        a = edges[cycle / EDGES];
        b = edges[cycle % EDGES];
      end else begin
        a = random_operand($urandom);
        b = random_operand($urandom);
      end
      left_operand[cycle%8]  = a;
      right_operand[cycle%8] = b;
      expected[cycle%8]      = reference(a, b);
    end

    if (errors != 0 || checked != total) begin
      $fatal(1, "UNIT FAIL: %0d of %0d products wrong", errors, checked);
    end
    $display("checked %0d products at latency %0d", checked, LATENCY);
    $display("UNIT PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(64'd4 * (64'd1000 + 64'd50_000_000));
    $fatal(1, "UNIT FAIL: watchdog");
  end

endmodule
