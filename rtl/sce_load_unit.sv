// ----------------------------------------------------------------------------
// sce_load_unit.sv  Packed stream into the store and tables
// ----------------------------------------------------------------------------

module sce_load_unit
  import sce_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // sequencer
  input  logic         load_start,
  input  logic [1:0]   load_target,
  input  logic [10:0]  load_beats,
  input  logic [3:0]   lock,
  output logic         load_active,
  output logic [3:0]   target_valid,
  output logic         offset_error,
  output logic [6:0]   prefix_beats,
  output logic [8:0]   prefix_entries,

  // packed stream
  input  logic         pk_valid,
  input  logic [127:0] pk_data,
  output logic         pk_ready,

  // memory writes
  output logic         store_write,
  output logic [9:0]   store_address,
  output logic [127:0] store_data,
  output logic         coleq_write,
  output logic [7:0]   coleq_address,
  output logic [127:0] coleq_data,
  output logic         roweq_write,
  output logic [5:0]   roweq_address,
  output logic [255:0] roweq_data,
  output logic         prefix_write,
  output logic [7:0]   prefix_address,
  output logic [31:0]  prefix_data
);

  localparam logic [12:0] END_LIMIT = 13'd4096;

  logic [1:0]   target;
  logic [10:0]  accept_left;
  logic [10:0]  beat_index;
  logic [1:0]   lane;
  logic         transfer;
  logic         transferred;
  logic         left_many;
  logic         left_one;
  logic         left_none;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic [127:0] beat_reduced;
  logic         beat_finished;
  logic         load_done;
  logic         is_prefix;
  logic         is_roweq;
  logic         target_locked;
  logic         more_to_take;
  logic         ready_next;
  logic [12:0]  previous_end;
  logic [12:0]  entry_end;
  logic [7:0]   entry_column;
  logic         entry_empty;
  logic         entry_bad;
  logic         entry_write;
  logic [9:0]   write_address;
  logic [255:0] write_data;

  // Bit 31 of a lane is dropped before the call. With p = 0x7F000001 a
  // value is at least p exactly when bits 30:24 are all ones and bits 23:0
  // are not all zero, and v - p is then bits 23:0 less one.
  function automatic logic [31:0] reduce_lane(input logic [30:0] value);
    logic at_least_p;
    at_least_p = (&value[30:24]) & (|value[23:0]);
    if (at_least_p) begin
      return {8'd0, value[23:0] - 24'd1};
    end
    return {1'b0, value};
  endfunction

  // ==========================================================================
  // Accept side
  // ==========================================================================

  assign target_locked = lock[target];
  assign transfer      = pk_valid & pk_ready;

  // The count of beats still to take lags one cycle behind the transfers,
  // so that pk_valid reaches only single flags and not the counter.
  always_comb begin
    if (transferred) begin
      left_many = (accept_left > 11'd2);
      left_one  = (accept_left == 11'd2);
      left_none = (accept_left == 11'd1);
    end else begin
      left_many = (accept_left > 11'd1);
      left_one  = (accept_left == 11'd1);
      left_none = (accept_left == 11'd0);
    end
  end

  assign more_to_take = left_many | (left_one & ~transfer);

  // A prefix beat is taken only after the last entry of the one before it.
  always_comb begin
    ready_next = load_active & ~target_locked & more_to_take;
    if (is_prefix) begin
      ready_next = ready_next & ~transfer & (~beat_valid | (lane == 2'd3));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pk_ready <= 1'b0;
    end else begin
      pk_ready <= ready_next;
    end
  end

  // The input register takes every beat offered while ready, so that
  // pk_valid only reaches the valid flag and not the 128 enables.
  always_ff @(posedge clk) begin
    if (pk_ready) begin
      beat_data <= pk_data;
    end
  end

  // ==========================================================================
  // Load control
  // ==========================================================================

  assign beat_finished = beat_valid & (~is_prefix | (lane == 2'd3));
  assign load_done     = load_active & left_none & (~beat_valid | beat_finished);

  always_ff @(posedge clk) begin
    if (reset) begin
      load_active <= 1'b0;
      target      <= TARGET_STORE;
      is_prefix   <= 1'b0;
      is_roweq    <= 1'b0;
      accept_left <= 11'd0;
      beat_index  <= 11'd0;
      lane        <= 2'd0;
      beat_valid  <= 1'b0;
      transferred <= 1'b0;
    end else begin
      // start
      if (load_start & ~load_active) begin
        load_active <= 1'b1;
        target      <= load_target;
        is_prefix   <= (load_target == TARGET_PREFIX);
        is_roweq    <= (load_target == TARGET_ROWEQ);
        accept_left <= load_beats;
        beat_index  <= 11'd0;
        lane        <= 2'd0;
      end

      // beats
      transferred <= transfer;
      if (transferred) begin
        accept_left <= accept_left - 11'd1;
      end
      beat_valid <= transfer | (beat_valid & ~beat_finished);
      if (beat_valid & is_prefix) begin
        lane <= lane + 2'd1;
      end
      if (beat_finished) begin
        beat_index <= beat_index + 11'd1;
      end

      // end
      if (load_done) begin
        load_active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Lane reduction and prefix entries
  // ==========================================================================

  always_comb begin
    for (int index = 0; index < 4; index++) begin
      beat_reduced[32*index +: 32] = reduce_lane(beat_data[32*index +: 31]);
    end
  end

  assign entry_end    = beat_data[32*lane +: 13];
  assign entry_column = {beat_index[5:0], lane};
  assign entry_empty  = (entry_end == previous_end);
  assign entry_bad    = (entry_end < previous_end) | (entry_end > END_LIMIT);
  assign entry_write  = beat_valid & is_prefix & ~entry_empty & ~entry_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_end   <= 13'd0;
      prefix_entries <= 9'd0;
      prefix_beats   <= 7'd0;
      offset_error   <= 1'b0;
    end else begin
      if (load_start & ~load_active & (load_target == TARGET_PREFIX)) begin
        previous_end   <= 13'd0;
        prefix_entries <= 9'd0;
        prefix_beats   <= load_beats[6:0];
        offset_error   <= 1'b0;
      end
      if (beat_valid & is_prefix) begin
        previous_end <= entry_end;
      end
      if (beat_valid & is_prefix & entry_bad) begin
        offset_error <= 1'b1;
      end
      if (entry_write) begin
        prefix_entries <= prefix_entries + 9'd1;
      end
    end
  end

  // ==========================================================================
  // Valid flags
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      target_valid <= 4'd0;
    end else begin
      if (load_start & ~load_active) begin
        target_valid[load_target] <= 1'b0;
      end
      if (load_done) begin
        target_valid[target] <= ~is_prefix | ~(offset_error | (beat_valid & entry_bad));
      end
    end
  end

  // ==========================================================================
  // Memory writes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      store_write  <= 1'b0;
      coleq_write  <= 1'b0;
      roweq_write  <= 1'b0;
      prefix_write <= 1'b0;
    end else begin
      store_write  <= beat_valid & (target == TARGET_STORE);
      coleq_write  <= beat_valid & (target == TARGET_COLEQ);
      roweq_write  <= beat_valid & is_roweq & beat_index[0];
      prefix_write <= entry_write;
    end
  end

  // Address and data load every cycle and matter only with a write. A row-eq
  // low half is held while the beat index is odd, until its high beat comes.
  always_ff @(posedge clk) begin
    case (target)
      TARGET_PREFIX: begin
        write_address <= {2'd0, prefix_entries[7:0]};
      end
      TARGET_ROWEQ: begin
        write_address <= {4'd0, beat_index[6:1]};
      end
      default: begin
        write_address <= beat_index[9:0];
      end
    endcase

    if (is_prefix) begin
      write_data[31:0] <= {11'd0, entry_column, entry_end};
    end else if (!(is_roweq & beat_index[0])) begin
      write_data[127:0] <= beat_reduced;
    end
    if (is_roweq & beat_index[0]) begin
      write_data[255:128] <= beat_reduced;
    end
  end

  assign store_address  = write_address;
  assign store_data     = write_data[127:0];
  assign coleq_address  = write_address[7:0];
  assign coleq_data     = write_data[127:0];
  assign roweq_address  = write_address[5:0];
  assign roweq_data     = write_data;
  assign prefix_address = write_address[7:0];
  assign prefix_data    = write_data[31:0];

endmodule
