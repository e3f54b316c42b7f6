// ----------------------------------------------------------------------------
// moguer_sce.sv  Jagged-trace sumcheck engine top
// ----------------------------------------------------------------------------

module moguer_sce (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // packed stream
  input  logic         pk_valid,
  output logic         pk_ready,
  input  logic [127:0] pk_data,

  // transcript
  input  logic         tr_in_valid,
  output logic         tr_in_ready,
  input  logic [127:0] tr_in_data,
  output logic         tr_out_valid,
  input  logic         tr_out_ready,
  output logic [127:0] tr_out_data,
  output logic         tr_out_last,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // scan
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // chains are stitched after placement
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  import sce_pkg::*;

  assign scan_out = '0;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic apb_clock;
  logic reset;
  logic apb_reset;

  sce_clock_mux u_apb_clock_mux (
    .clk0    (pclk),
    .clk1    (clk),
    .select  (scan_mode),
    .clk_out (apb_clock)
  );

  sce_reset_sync u_core_reset_sync (
    .clk        (clk),
    .reset_n_in (rst_n),
    .reset      (reset)
  );

  sce_reset_sync u_apb_reset_sync (
    .clk        (apb_clock),
    .reset_n_in (presetn),
    .reset      (apb_reset)
  );

  // The arithmetic datapath is clocked only while a slice runs, and during
  // reset so that its synchronous resets take effect.
  logic busy;
  logic busy_status;
  logic datapath_clock;

  sce_clock_gate u_datapath_clock_gate (
    .clk         (clk),
    .enable      (busy | reset),
    .test_enable (scan_en),
    .gated_clk   (datapath_clock)
  );

  // ==========================================================================
  // APB registers and command handshake
  // ==========================================================================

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
  /* verilator lint_off UNUSEDSIGNAL */
  // the core needs no notice of an APB reset: the handshake withdraws the request
  logic apb_in_reset_c;
  /* verilator lint_on UNUSEDSIGNAL */

  logic       load_active;
  logic [3:0] target_valid;
  logic       offset_error;

  sce_apb_regs u_apb_regs (
    .pclk              (apb_clock),
    .preset            (apb_reset),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .req_valid         (req_valid),
    .req_op            (req_op),
    .req_target        (req_target),
    .req_beats         (req_beats),
    .req_columns       (req_columns),
    .req_pending       (req_pending),
    .reply_valid       (reply_valid),
    .reply_aborted     (reply_aborted),
    .reply_verdict     (reply_verdict),
    .reply_latency     (reply_latency),
    .reply_cycles      (reply_cycles),
    .reply_dropped     (reply_dropped),
    .core_in_reset_p   (core_in_reset_p),
    .core_busy         (busy_status),
    .core_loading      (load_active),
    .core_valid        (target_valid),
    .core_offset_error (offset_error)
  );

  sce_cmd_handshake u_cmd_handshake (
    .pclk            (apb_clock),
    .preset          (apb_reset),
    .req_valid       (req_valid),
    .req_op          (req_op),
    .req_target      (req_target),
    .req_beats       (req_beats),
    .req_columns     (req_columns),
    .req_pending     (req_pending),
    .reply_valid     (reply_valid),
    .reply_aborted   (reply_aborted),
    .reply_verdict   (reply_verdict),
    .reply_latency   (reply_latency),
    .reply_cycles    (reply_cycles),
    .reply_dropped   (reply_dropped),
    .core_in_reset_p (core_in_reset_p),
    .clk             (clk),
    .reset           (reset),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_beats       (cmd_beats),
    .cmd_columns     (cmd_columns),
    .cmd_done        (cmd_done),
    .done_verdict    (done_verdict),
    .done_latency    (done_latency),
    .done_cycles     (done_cycles),
    .done_dropped    (done_dropped),
    .apb_in_reset_c  (apb_in_reset_c)
  );

  // ==========================================================================
  // Load unit
  // ==========================================================================

  logic         load_start;
  logic [1:0]   load_target;
  logic [10:0]  load_beats;
  logic [3:0]   lock;
  logic [6:0]   prefix_beats;
  logic [8:0]   prefix_entries;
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

  sce_load_unit u_load_unit (
    .clk            (clk),
    .reset          (reset),
    .load_start     (load_start),
    .load_target    (load_target),
    .load_beats     (load_beats),
    .lock           (lock),
    .load_active    (load_active),
    .target_valid   (target_valid),
    .offset_error   (offset_error),
    .prefix_beats   (prefix_beats),
    .prefix_entries (prefix_entries),
    .pk_valid       (pk_valid),
    .pk_data        (pk_data),
    .pk_ready       (pk_ready),
    .store_write    (store_write),
    .store_address  (store_address),
    .store_data     (store_data),
    .coleq_write    (coleq_write),
    .coleq_address  (coleq_address),
    .coleq_data     (coleq_data),
    .roweq_write    (roweq_write),
    .roweq_address  (roweq_address),
    .roweq_data     (roweq_data),
    .prefix_write   (prefix_write),
    .prefix_address (prefix_address),
    .prefix_data    (prefix_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic         walk_start;
  logic [8:0]   slice_columns;
  logic         pair_pop;
  logic         slice_start;
  logic         slot_shift;
  logic         slot_fill;
  logic         slot_active;
  logic [4:0]   slot_cycle;
  logic [1:0]   slot_segments;
  logic         pass_start;
  logic [1:0]   pass_kind;
  logic [11:0]  pass_pairs;
  logic         pair_strobe;
  logic [10:0]  pair_index;
  logic         pair_last;
  logic         pass_done;
  logic         accum_clear;
  logic         send_g0;
  logic         send_g2;
  logic         out_valid;
  logic [1:0]   out_kind;
  logic         out_ready;
  logic [127:0] out_data;
  logic         challenge_valid;
  logic [127:0] challenge_data;
  logic         round_waiting;
  logic         out_stalled;
  logic         g2_shown;
  logic         final_sent;
  logic         dropped;

  sce_sequencer u_sequencer (
    .clk             (clk),
    .reset           (reset),
    .cmd_valid       (cmd_valid),
    .cmd_op          (cmd_op),
    .cmd_target      (cmd_target),
    .cmd_beats       (cmd_beats),
    .cmd_columns     (cmd_columns),
    .cmd_done        (cmd_done),
    .done_verdict    (done_verdict),
    .done_latency    (done_latency),
    .done_cycles     (done_cycles),
    .done_dropped    (done_dropped),
    .load_start      (load_start),
    .load_target     (load_target),
    .load_beats      (load_beats),
    .lock            (lock),
    .load_active     (load_active),
    .target_valid    (target_valid),
    .offset_error    (offset_error),
    .prefix_beats    (prefix_beats),
    .busy            (busy),
    .busy_status     (busy_status),
    .walk_start      (walk_start),
    .slice_columns   (slice_columns),
    .pair_pop        (pair_pop),
    .slice_start     (slice_start),
    .slot_shift      (slot_shift),
    .slot_fill       (slot_fill),
    .slot_active     (slot_active),
    .slot_cycle      (slot_cycle),
    .slot_segments   (slot_segments),
    .pass_start      (pass_start),
    .pass_kind       (pass_kind),
    .pass_pairs      (pass_pairs),
    .pair_strobe     (pair_strobe),
    .pair_index      (pair_index),
    .pair_last       (pair_last),
    .pass_done       (pass_done),
    .accum_clear     (accum_clear),
    .send_g0         (send_g0),
    .send_g2         (send_g2),
    .out_valid       (out_valid),
    .out_kind        (out_kind),
    .out_ready       (out_ready),
    .challenge_valid (challenge_valid),
    .round_waiting   (round_waiting),
    .out_stalled     (out_stalled),
    .g2_shown        (g2_shown),
    .final_sent      (final_sent),
    .dropped         (dropped)
  );

  // ==========================================================================
  // Index translator, weight generator and entry store
  // ==========================================================================

  logic [1:0]      pair_in_range;
  logic [1:0]      pair_opens;
  logic [1:0][7:0] pair_column;
  logic [1:0][5:0] pair_row_high;
  logic [1:0][5:0] pair_row_low;
  logic [12:0]     slice_end;

  sce_index_translator u_index_translator (
    .clk            (clk),
    .reset          (reset),
    .prefix_write   (prefix_write),
    .prefix_address (prefix_address),
    .prefix_data    (prefix_data),
    .walk_start     (walk_start),
    .columns        (slice_columns),
    .entries        (prefix_entries),
    .pair_pop       (pair_pop),
    .pair_in_range  (pair_in_range),
    .pair_opens     (pair_opens),
    .pair_column    (pair_column),
    .pair_row_high  (pair_row_high),
    .pair_row_low   (pair_row_low),
    .slice_end      (slice_end)
  );

  logic             weight_request_valid;
  logic [1:0]       weight_request_coefficient;
  logic [3:0][30:0] weight_request_a;
  logic [3:1][30:0] weight_request_triple_a;
  logic [3:0][30:0] weight_request_b;
  logic [7:0]       weight_request_tag;
  logic             result_valid;
  logic             result_lane_mode;
  logic [7:0]       result_tag;
  logic [30:0]      result_sum;
  logic [3:0][30:0] result_lanes;

  sce_weight_gen u_weight_gen (
    .clk                 (clk),
    .reset               (reset),
    .coleq_write         (coleq_write),
    .coleq_address       (coleq_address),
    .coleq_data          (coleq_data),
    .roweq_write         (roweq_write),
    .roweq_address       (roweq_address),
    .roweq_data          (roweq_data),
    .slice_start         (slice_start),
    .slot_shift          (slot_shift),
    .slot_fill           (slot_fill),
    .slot_active         (slot_active),
    .slot_cycle          (slot_cycle),
    .slot_segments       (slot_segments),
    .pair_in_range       (pair_in_range),
    .pair_opens          (pair_opens),
    .pair_column         (pair_column),
    .pair_row_high       (pair_row_high),
    .pair_row_low        (pair_row_low),
    .request_valid       (weight_request_valid),
    .request_coefficient (weight_request_coefficient),
    .request_a           (weight_request_a),
    .request_triple_a    (weight_request_triple_a),
    .request_b           (weight_request_b),
    .request_tag         (weight_request_tag),
    .result_valid        (result_valid),
    .result_tag          (result_tag),
    .result_sum          (result_sum)
  );

  logic        store_read;
  logic [10:0] store_pair;
  logic [30:0] entry_low;
  logic [30:0] entry_high;

  sce_entry_store u_entry_store (
    .clk           (clk),
    .reset         (reset),
    .store_write   (store_write),
    .store_address (store_address),
    .store_data    (store_data),
    .read_enable   (store_read),
    .read_pair     (store_pair),
    .entry_low     (entry_low),
    .entry_high    (entry_high)
  );

  // ==========================================================================
  // Arithmetic datapath
  // ==========================================================================

  logic             issue_valid;
  logic             issue_lane_mode;
  logic [3:0][30:0] issue_a;
  logic [3:0][30:0] issue_b;
  logic [7:0]       issue_tag;
  logic             issue_ready;

  logic             value_read_enable;
  logic [10:0]      value_read_word;
  logic             value_write_enable;
  logic [10:0]      value_write_word;
  logic [127:0]     value_write_data;
  logic [127:0]     value_read_data;
  logic             weight_read_enable;
  logic [10:0]      weight_read_word;
  logic             weight_write_enable;
  logic [10:0]      weight_write_word;
  logic [127:0]     weight_write_data;
  logic [127:0]     weight_read_data;
  logic [3:0][30:0] final_value;
  logic [3:0][30:0] final_weight;

  sce_fold_unit u_fold_unit (
    .clk                        (datapath_clock),
    .reset                      (reset),
    .pass_start                 (pass_start),
    .pass_kind                  (pass_kind),
    .pass_pairs                 (pass_pairs),
    .pair_strobe                (pair_strobe),
    .pair_index                 (pair_index),
    .pair_last                  (pair_last),
    .slice_end                  (slice_end),
    .pass_done                  (pass_done),
    .challenge_valid            (challenge_valid),
    .challenge_data             (challenge_data),
    .weight_request_valid       (weight_request_valid),
    .weight_request_coefficient (weight_request_coefficient),
    .weight_request_a           (weight_request_a),
    .weight_request_triple_a    (weight_request_triple_a),
    .weight_request_b           (weight_request_b),
    .weight_request_tag         (weight_request_tag),
    .store_read                 (store_read),
    .store_pair                 (store_pair),
    .entry_low                  (entry_low),
    .entry_high                 (entry_high),
    .value_read_enable          (value_read_enable),
    .value_read_word            (value_read_word),
    .value_write_enable         (value_write_enable),
    .value_write_word           (value_write_word),
    .value_write_data           (value_write_data),
    .value_read_data            (value_read_data),
    .weight_read_enable         (weight_read_enable),
    .weight_read_word           (weight_read_word),
    .weight_write_enable        (weight_write_enable),
    .weight_write_word          (weight_write_word),
    .weight_write_data          (weight_write_data),
    .weight_read_data           (weight_read_data),
    .issue_valid                (issue_valid),
    .issue_lane_mode            (issue_lane_mode),
    .issue_a                    (issue_a),
    .issue_b                    (issue_b),
    .issue_tag                  (issue_tag),
    .issue_ready                (issue_ready),
    .result_valid               (result_valid),
    .result_lane_mode           (result_lane_mode),
    .result_kind                (result_tag[7:5]),
    .result_index               (result_tag[4:2]),
    .result_coefficient         (result_tag[1:0]),
    .result_sum                 (result_sum),
    .result_lanes               (result_lanes),
    .final_value                (final_value),
    .final_weight               (final_weight)
  );

  sce_mul_array #(
    .MULTIPLIERS (MULTIPLIERS),
    .TAG_BITS    (8)
  ) u_mul_array (
    .clk              (datapath_clock),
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

  sce_fold_buffer u_value_buffer (
    .clk          (datapath_clock),
    .reset        (reset),
    .read_enable  (value_read_enable),
    .read_word    (value_read_word),
    .write_enable (value_write_enable),
    .write_word   (value_write_word),
    .write_data   (value_write_data),
    .read_data    (value_read_data)
  );

  sce_fold_buffer u_weight_buffer (
    .clk          (datapath_clock),
    .reset        (reset),
    .read_enable  (weight_read_enable),
    .read_word    (weight_read_word),
    .write_enable (weight_write_enable),
    .write_word   (weight_write_word),
    .write_data   (weight_write_data),
    .read_data    (weight_read_data)
  );

  logic [1:0] message_kind;

  assign message_kind = out_kind;

  sce_round_accum u_round_accum (
    .clk                (datapath_clock),
    .reset              (reset),
    .clear              (accum_clear),
    .result_valid       (result_valid),
    .result_lane_mode   (result_lane_mode),
    .result_kind        (result_tag[7:5]),
    .result_last        (result_tag[4]),
    .result_coefficient (result_tag[1:0]),
    .result_sum         (result_sum),
    .result_lanes       (result_lanes),
    .send_g0            (send_g0),
    .send_g2            (send_g2),
    .message_kind       (message_kind),
    .final_value        (final_value),
    .final_weight       (final_weight),
    .message_data       (out_data)
  );

  // ==========================================================================
  // Transcript
  // ==========================================================================

  sce_transcript u_transcript (
    .clk             (clk),
    .reset           (reset),
    .out_valid       (out_valid),
    .out_ready       (out_ready),
    .out_data        (out_data),
    .out_kind        (out_kind),
    .challenge_valid (challenge_valid),
    .challenge_data  (challenge_data),
    .round_waiting   (round_waiting),
    .out_stalled     (out_stalled),
    .g2_shown        (g2_shown),
    .final_sent      (final_sent),
    .dropped         (dropped),
    .tr_in_valid     (tr_in_valid),
    .tr_in_ready     (tr_in_ready),
    .tr_in_data      (tr_in_data),
    .tr_out_valid    (tr_out_valid),
    .tr_out_ready    (tr_out_ready),
    .tr_out_data     (tr_out_data),
    .tr_out_last     (tr_out_last)
  );

endmodule
