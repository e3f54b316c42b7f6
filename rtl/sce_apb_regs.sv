// ----------------------------------------------------------------------------
// sce_apb_regs.sv  APB slave, registers and command requests
// ----------------------------------------------------------------------------

module sce_apb_regs
  import sce_pkg::*;
(
  input  logic        pclk,
  input  logic        preset,

  // APB
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // command handshake
  output logic        req_valid,
  output logic [1:0]  req_op,
  output logic [1:0]  req_target,
  output logic [10:0] req_beats,
  output logic [8:0]  req_columns,
  input  logic        req_pending,
  input  logic        reply_valid,
  input  logic        reply_aborted,
  input  logic [2:0]  reply_verdict,
  input  logic [7:0]  reply_latency,
  input  logic [31:0] reply_cycles,
  input  logic [15:0] reply_dropped,
  input  logic        core_in_reset_p,

  // core status, clk domain
  input  logic        core_busy,
  input  logic        core_loading,
  input  logic [3:0]  core_valid,
  input  logic        core_offset_error
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_COLUMNS = 12'h004;
  localparam logic [11:0] ADDRESS_LOAD    = 12'h008;
  localparam logic [11:0] ADDRESS_START   = 12'h00C;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h010;
  localparam logic [11:0] ADDRESS_LATENCY = 12'h014;
  localparam logic [11:0] ADDRESS_CYCLES  = 12'h018;
  localparam logic [11:0] ADDRESS_DROPPED = 12'h01C;
  localparam logic [11:0] ADDRESS_VERDICT = 12'h020;

  localparam logic [31:0] ID_VALUE = 32'h5CE0_0001 | (32'(MULTIPLIERS) << 8);

  logic [8:0]  columns;
  logic [2:0]  verdict;
  logic        refused;
  logic        aborted;
  logic [6:0]  core_status;
  logic [31:0] status;
  logic        start_transfer;
  logic        write_commit;
  logic        waiting;
  logic        request_sent;
  logic        sent_in_reset;
  logic        answered;
  logic        start_request;
  logic        send_request;
  logic        is_command;
  logic        is_snapshot;
  logic        plain_error;
  logic [31:0] plain_data;
  logic [31:0] snapshot_data;
  logic        command_refused;

  // ==========================================================================
  // Core status
  // ==========================================================================

  sce_sync #(
    .WIDTH (7)
  ) u_status_sync (
    .clk   (pclk),
    .reset (preset),
    .d     ({core_offset_error, core_valid, core_loading, core_busy}),
    .q     (core_status)
  );

  assign status = {22'd0, aborted, refused, core_status, core_in_reset_p};

  // ==========================================================================
  // Decode
  // ==========================================================================

  // Plain registers are decided in the setup cycle and answer in the first
  // access cycle. An access cycle seen first, after a reset, is decided there.
  assign start_transfer = apb_psel & ~apb_pready & ~waiting;
  assign write_commit   = apb_psel & apb_penable & apb_pready & apb_pwrite;

  assign is_command  = apb_pwrite & ((apb_paddr == ADDRESS_LOAD) | (apb_paddr == ADDRESS_START));
  assign is_snapshot = ~apb_pwrite & ((apb_paddr == ADDRESS_LATENCY) |
                                      (apb_paddr == ADDRESS_CYCLES)  |
                                      (apb_paddr == ADDRESS_DROPPED));

  always_comb begin
    plain_data  = 32'd0;
    plain_error = 1'b0;
    case (apb_paddr)
      ADDRESS_ID: begin
        plain_data  = ID_VALUE;
        plain_error = apb_pwrite;
      end
      ADDRESS_COLUMNS: begin
        plain_data  = {23'd0, columns};
      end
      ADDRESS_LOAD, ADDRESS_START: begin
        plain_data  = 32'd0;
      end
      ADDRESS_STATUS: begin
        plain_data  = status;
      end
      ADDRESS_LATENCY, ADDRESS_CYCLES, ADDRESS_DROPPED: begin
        plain_error = apb_pwrite;
      end
      ADDRESS_VERDICT: begin
        plain_data  = {29'd0, verdict};
        plain_error = apb_pwrite;
      end
      default: begin
        plain_error = 1'b1;
      end
    endcase
    if (apb_pwrite) begin
      plain_data = 32'd0;
    end
  end

  always_comb begin
    case (apb_paddr)
      ADDRESS_LATENCY: snapshot_data = {24'd0, reply_latency};
      ADDRESS_CYCLES:  snapshot_data = reply_cycles;
      default:         snapshot_data = {16'd0, reply_dropped};
    endcase
  end

  // ==========================================================================
  // Command and snapshot requests
  // ==========================================================================

  // The bus holds address and data until pready, so the request fields are
  // taken from it directly while the transfer waits.
  always_comb begin
    if (!apb_pwrite) begin
      req_op = OP_SNAPSHOT;
    end else if (apb_paddr == ADDRESS_START) begin
      req_op = OP_START;
    end else begin
      req_op = OP_LOAD;
    end
  end

  assign req_target  = apb_pwdata[1:0];
  assign req_beats   = apb_pwdata[26:16];
  assign req_columns = columns;

  assign start_request   = start_transfer & (is_command | is_snapshot);
  assign send_request    = (start_request | (waiting & ~request_sent)) & ~req_pending;
  assign answered        = waiting & request_sent & (reply_valid | reply_aborted);
  assign command_refused = reply_valid & (reply_verdict != VERDICT_ACCEPTED);

  always_ff @(posedge pclk) begin
    if (preset) begin
      waiting       <= 1'b0;
      request_sent  <= 1'b0;
      req_valid     <= 1'b0;
      sent_in_reset <= 1'b0;
    end else begin
      req_valid <= 1'b0;
      if (start_request) begin
        waiting <= 1'b1;
      end
      if (send_request) begin
        req_valid    <= 1'b1;
        request_sent <= 1'b1;
      end
      if (req_valid) begin
        sent_in_reset <= core_in_reset_p;
      end
      if (answered) begin
        waiting      <= 1'b0;
        request_sent <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Response
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (preset) begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
      if (start_transfer & ~start_request) begin
        apb_pready  <= 1'b1;
        apb_pslverr <= plain_error;
        apb_prdata  <= plain_data;
      end
      if (answered) begin
        apb_pready <= 1'b1;
        if (is_snapshot) begin
          apb_pslverr <= reply_aborted;
          apb_prdata  <= reply_valid ? snapshot_data : 32'd0;
        end else begin
          apb_pslverr <= reply_aborted | command_refused;
        end
      end
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  always_ff @(posedge pclk) begin
    if (preset) begin
      columns <= 9'd0;
      verdict <= VERDICT_ACCEPTED;
      refused <= 1'b0;
      aborted <= 1'b0;
    end else begin
      // plain writes, as the transfer completes
      if (write_commit & (apb_paddr == ADDRESS_COLUMNS)) begin
        columns <= apb_pwdata[8:0];
      end
      if (write_commit & (apb_paddr == ADDRESS_STATUS)) begin
        refused <= refused & ~apb_pwdata[8];
        aborted <= aborted & ~apb_pwdata[9];
      end

      // command outcome
      if (answered & is_command & reply_valid) begin
        verdict <= reply_verdict;
        if (command_refused) begin
          refused <= 1'b1;
        end
      end
      if (answered & is_command & reply_aborted) begin
        verdict <= VERDICT_CORE_RESET;
        if (sent_in_reset) begin
          refused <= 1'b1;
        end else begin
          aborted <= 1'b1;
        end
      end
    end
  end

endmodule
