// ----------------------------------------------------------------------------
// sce_round_accum.sv  Round evaluation accumulators and message select
// ----------------------------------------------------------------------------

module sce_round_accum (
  input  logic             clk,
  input  logic             reset,

  // pass control
  input  logic             clear,

  // array results
  input  logic             result_valid,
  input  logic             result_lane_mode,
  input  logic [2:0]       result_kind,
  input  logic             result_last,
  input  logic [1:0]       result_coefficient,
  input  logic [30:0]      result_sum,
  input  logic [3:0][30:0] result_lanes,

  // beats of a finished pass
  output logic             send_g0,
  output logic             send_g2,

  // transcript message
  input  logic [1:0]       message_kind,
  input  logic [3:0][30:0] final_value,
  input  logic [3:0][30:0] final_weight,
  output logic [127:0]     message_data
);

  import sce_pkg::*;

  // The sum is below 2p, so the difference with p is negative exactly when
  // bit 31 is set.
  // A sum of two canonical lanes is below 2p. With p = 2^31 - 2^24 + 1 it is
  // at least p when bits 30:24 are all ones and any lower bit is set.
  function automatic logic [30:0] reduce(input logic [31:0] a);
    logic [30:0] less;
    logic        over;
    less = a[30:0] - FIELD_P;
    over = a[31] || ((&a[30:24]) && (|a[23:0]));
    return over ? less : a[30:0];
  endfunction

  // ==========================================================================
  // Accumulate
  // ==========================================================================

  // A result is added in one cycle and reduced in the next. Every
  // coefficient waits at least eight cycles between results in later rounds
  // and a whole slot in round 1, so the second stage never meets the next
  // result of the same coefficient.
  logic [3:0][30:0] g0;
  logic [3:0][30:0] g2;
  logic             hit;
  logic             to_g2;
  logic             closing;
  logic [3:0]       update;
  logic [3:0][30:0] addend;
  logic [3:0]       raw_update;
  logic             raw_to_g2;
  logic [3:0][31:0] raw;
  logic             cleared;

  assign hit     = result_valid && ((result_kind == TAG_G0) || (result_kind == TAG_G2));
  assign to_g2   = result_kind == TAG_G2;
  assign closing = hit && to_g2 && result_last && (result_lane_mode || (result_coefficient == 2'd0));

  always_comb begin
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      update[coefficient] = hit && (result_lane_mode || (result_coefficient == 2'(coefficient)));
      addend[coefficient] = result_lane_mode ? result_lanes[coefficient] : result_sum;
    end
  end

  // The clear is registered first; the first result of a pass comes many
  // cycles after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      cleared <= 1'b0;
    end else begin
      cleared <= clear;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || cleared) begin
      raw_update <= '0;
    end else begin
      raw_update <= update;
    end
  end

  always_ff @(posedge clk) begin
    raw_to_g2 <= to_g2;
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      raw[coefficient] <= {1'b0, to_g2 ? g2[coefficient] : g0[coefficient]} + {1'b0, addend[coefficient]};
    end
  end

  always_ff @(posedge clk) begin
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      if (cleared) begin
        g0[coefficient] <= '0;
        g2[coefficient] <= '0;
      end else if (raw_update[coefficient]) begin
        if (raw_to_g2) begin
          g2[coefficient] <= reduce(raw[coefficient]);
        end else begin
          g0[coefficient] <= reduce(raw[coefficient]);
        end
      end
    end
  end

  // g(0) is held back until the last g(2) result is in, so that the engine
  // has no work left while either beat can be stalled on tr_out.
  always_ff @(posedge clk) begin
    if (reset) begin
      send_g0 <= 1'b0;
      send_g2 <= 1'b0;
    end else begin
      send_g0 <= closing;
      send_g2 <= send_g0;
    end
  end

  // ==========================================================================
  // Message select
  // ==========================================================================

  logic [3:0][30:0] message;

  always_comb begin
    case (message_kind)
      BEAT_G0:     message = g0;
      BEAT_G2:     message = g2;
      BEAT_VALUE:  message = final_value;
      default:     message = final_weight;
    endcase
    for (int coefficient = 0; coefficient < 4; coefficient++) begin
      message_data[32*coefficient +: 32] = {1'b0, message[coefficient]};
    end
  end

endmodule
