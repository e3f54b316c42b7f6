// ----------------------------------------------------------------------------
// moguer_sce_tb.sv  Self-checking top-level testbench of the engine
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module moguer_sce_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [11:0] ADDR_ID      = 12'h000;
  localparam logic [11:0] ADDR_COLUMNS = 12'h004;
  localparam logic [11:0] ADDR_LOAD    = 12'h008;
  localparam logic [11:0] ADDR_START   = 12'h00C;
  localparam logic [11:0] ADDR_STATUS  = 12'h010;
  localparam logic [11:0] ADDR_LATENCY = 12'h014;
  localparam logic [11:0] ADDR_CYCLES  = 12'h018;
  localparam logic [11:0] ADDR_DROPPED = 12'h01C;
  localparam logic [11:0] ADDR_VERDICT = 12'h020;

  localparam logic [11:0] SNAPSHOT_ADDRESSES [3] = '{ADDR_LATENCY, ADDR_CYCLES, ADDR_DROPPED};

  localparam int ACCEPTED     = 0;
  localparam int BUSY         = 1;
  localparam int LOAD_ACTIVE  = 2;
  localparam int NOT_VALID    = 3;
  localparam int BAD_COLUMNS  = 4;
  localparam int OFFSET_ERROR = 5;
  localparam int BAD_LOAD     = 6;
  localparam int CORE_RESET   = 7;
  localparam int APB_ABORTED  = -1;

  localparam int STORE  = 0;
  localparam int COLEQ  = 1;
  localparam int ROWEQ  = 2;
  localparam int PREFIX = 3;

  localparam int BIT_CORE_RESET   = 0;
  localparam int BIT_BUSY         = 1;
  localparam int BIT_LOADING      = 2;
  localparam int BIT_VALID_STORE  = 3;
  localparam int BIT_OFFSET_ERROR = 7;
  localparam int BIT_REFUSED      = 8;
  localparam int BIT_ABORTED      = 9;

  localparam int  BEATS         = 26;
  localparam int  ROUNDS        = 12;
  localparam int  LATENCY_LIMIT = 24;
  localparam real PCLK_HALF_NS  = 2.5;
  localparam real RESET_MIN_NS  = 30.0;
  localparam real CLK_DRIVE_NS  = 0.1;
  localparam real PCLK_DRIVE_NS = 1.0;

  // The round-1 fold takes 2,048 pairs at five cycles each, so the lock
  // cannot end before the last pair's slot has begun.
  localparam longint FOLD1_MIN_CYCLES = 2047 * 5;

  localparam longint PROGRESS_LIMIT = 100000;
  localparam int     APB_WAIT_LIMIT = 400;
  localparam int     ERROR_LIMIT    = 25;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk         = 1'b0;
  logic         rst_n       = 1'b0;
  logic         pclk        = 1'b0;
  logic         presetn     = 1'b0;
  logic         pk_valid    = 1'b0;
  logic         pk_ready;
  logic [127:0] pk_data     = '0;
  logic         tr_in_valid = 1'b0;
  logic         tr_in_ready;
  logic [127:0] tr_in_data  = '0;
  logic         tr_out_valid;
  logic         tr_out_ready = 1'b0;
  logic [127:0] tr_out_data;
  logic         tr_out_last;
  logic         apb_psel    = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite  = 1'b0;
  logic [11:0]  apb_paddr   = '0;
  logic [31:0]  apb_pwdata  = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en     = 1'b0;
  logic         scan_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  moguer_sce dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .pclk         (pclk),
    .presetn      (presetn),
    .pk_valid     (pk_valid),
    .pk_ready     (pk_ready),
    .pk_data      (pk_data),
    .tr_in_valid  (tr_in_valid),
    .tr_in_ready  (tr_in_ready),
    .tr_in_data   (tr_in_data),
    .tr_out_valid (tr_out_valid),
    .tr_out_ready (tr_out_ready),
    .tr_out_data  (tr_out_data),
    .tr_out_last  (tr_out_last),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Host-side pin values
  // ==========================================================================

  // Bench methods write these and a mirror process copies them to the pins.
  // The simulator does not wake the DUT's combinational logic on a write made
  // inside a class method, nor an always block that it reads as combinational.
  logic         rst_n_set        = 1'b0;
  logic         presetn_set      = 1'b0;
  logic         apb_psel_set     = 1'b0;
  logic         apb_penable_set  = 1'b0;
  logic         apb_pwrite_set   = 1'b0;
  logic [11:0]  apb_paddr_set    = '0;
  logic [31:0]  apb_pwdata_set   = '0;
  logic         tr_in_valid_set  = 1'b0;
  logic [127:0] tr_in_data_set   = '0;
  logic         tr_out_ready_set = 1'b0;

  // ==========================================================================
  // Run state
  // ==========================================================================

  string test_name;
  int    seed;
  int    errors          = 0;
  int    multipliers     = 0;
  int    run_max_latency = -1;
  real   clk_period_ns   = 0.943;
  real   clk_high_ns     = 0.471;
  real   clk_low_ns      = 0.472;
  real   pclk_offset_ns  = 0.0;
  bit    pclk_offset_set = 1'b0;

  // ==========================================================================
  // Edge samples
  // ==========================================================================

  // Every output is sampled by the clock process just before it raises the
  // edge, so monitors read the values that the edge itself sees.
  longint       clk_edge        = 0;
  logic         s_rst_n         = 1'b0;
  logic         s_pk_valid      = 1'b0;
  logic         s_pk_ready      = 1'b0;
  logic [127:0] s_pk_data       = '0;
  logic         s_tri_valid     = 1'b0;
  logic         s_tri_ready     = 1'b0;
  logic [127:0] s_tri_data      = '0;
  logic         s_tro_valid     = 1'b0;
  logic         s_tro_ready     = 1'b0;
  logic         s_tro_last      = 1'b0;
  logic [127:0] s_tro_data      = '0;
  int           core_low_count  = 0;
  int           core_high_count = 0;
  int           core_last_low   = 0;

  logic         s_presetn       = 1'b0;
  logic         s_pready        = 1'b0;
  logic         s_pslverr       = 1'b0;
  logic [31:0]  s_prdata        = '0;
  int           apb_low_count   = 0;
  int           apb_high_count  = 0;
  int           apb_last_low    = 0;

  // previous edge
  logic         p_pk_valid      = 1'b0;
  logic         p_pk_ready      = 1'b0;
  logic [127:0] p_pk_data       = '0;
  logic         p_tri_valid     = 1'b0;
  logic         p_tri_ready     = 1'b0;
  logic [127:0] p_tri_data      = '0;
  logic         p_tro_valid     = 1'b0;
  logic         p_tro_ready     = 1'b0;
  logic         p_tro_last      = 1'b0;
  logic [127:0] p_tro_data      = '0;

  // ==========================================================================
  // Case data
  // ==========================================================================

  logic [127:0] case_store  [0:1023];
  logic [127:0] case_coleq  [0:255];
  logic [127:0] case_roweq  [0:127];
  logic [127:0] case_prefix [0:63];
  logic [127:0] case_chal   [0:11];
  logic [127:0] case_expect [0:25];
  logic [31:0]  case_meta   [0:8];
  logic [31:0]  case_slices [0:0];
  string        case_label;

  // running slice, as armed at its START
  logic [127:0] run_chal    [0:11];
  logic [127:0] run_expect  [0:25];
  int           run_cycles  = 0;
  bit           run_checked = 1'b0;
  string        run_label   = "";

  // ==========================================================================
  // Verdict model
  // ==========================================================================

  bit model_valid [0:3];
  bit model_prefix_error = 1'b0;
  int model_prefix_beats = 0;
  int model_columns      = 0;
  bit model_load_active  = 1'b0;
  bit model_busy         = 1'b0;

  // ==========================================================================
  // Driver settings
  // ==========================================================================

  logic [127:0] pk_beats [0:1023];
  int pk_total       = 0;
  int pk_next        = 0;
  int pk_pause_at    = -1;
  bit pk_abort       = 1'b0;
  int pk_gap_percent = 0;
  int pk_gap_max     = 1;
  int pk_gap_left    = 0;

  // tr_out_ready modes
  localparam int READY_ALWAYS  = 0;
  localparam int READY_LIGHT   = 1;
  localparam int READY_STRETCH = 2;
  localparam int READY_MANUAL  = 3;

  int tro_mode         = READY_ALWAYS;
  int tro_stretch_left = 0;
  bit tro_stretch_low  = 1'b0;

  // challenge policy
  int chal_delay_min = 0;
  int chal_delay_max = 0;
  int chal_r1_delay  = -1;
  bit chal_duplicate = 1'b0;
  bit chal_early     = 1'b0;

  // background APB traffic and random commands
  bit bg_reads      = 1'b0;
  bit traffic_start = 1'b0;

  // ==========================================================================
  // Port model
  // ==========================================================================

  bit     slice_running  = 1'b0;
  bit     slice_done     = 1'b0;
  int     core_epoch     = 0;
  int     apb_epoch      = 0;
  int     tro_index      = 0;
  int     g2_count       = 0;
  longint g2_edge        = 0;
  bit     round_waiting  = 1'b0;
  int     wait_round     = 0;
  int     chal_taken     = 0;
  longint r1_edge        = 0;
  longint progress_edge  = 0;
  int     exp_dropped    = 0;
  longint tri_last_edge  = 0;
  int     pk_allow_beats = 0;
  bit     pk_lock_watch  = 1'b0;
  longint pk_first_ready = 0;
  int     pk_load_target = PREFIX;
  int     pk_load_beats  = 0;
  bit     pk_ready_seen  = 1'b0;

  // APB master
  bit      apb_busy    = 1'b0;
  realtime apb_done_at = -1.0;
  int      apb_setups  = 0;
  bit      apb_aborted = 1'b0;
  bit      apb_fresh   = 1'b0;

  // ==========================================================================
  // Bench operations
  // ==========================================================================

  class Bench;

    // --------------------------------------------------------------------------
    // Reporting
    // --------------------------------------------------------------------------

    static task automatic finish_bench();
      if (run_max_latency >= 0) begin
        $display("FIGURE eval_latency %0d", run_max_latency);
      end
      if (errors != 0) begin
        $display("BENCH FAIL: %0d error(s) in test %s", errors, test_name);
      end else begin
        $display("BENCH PASS");
      end
      $finish;
    endtask

    static task automatic report_error(string text);
      errors++;
      $display("ERROR %0.3f ns [%s] %s", $realtime, test_name, text);
      if (errors >= ERROR_LIMIT) begin
        $display("too many errors, stopping");
        finish_bench();
      end
    endtask

    static task automatic info(string text);
      $display("INFO %0.3f ns %s", $realtime, text);
    endtask

    // --------------------------------------------------------------------------
    // Edge samples and waits
    // --------------------------------------------------------------------------

    static function automatic void sample_core();
      clk_edge++;
      s_rst_n     = rst_n;
      s_pk_valid  = pk_valid;
      s_pk_ready  = pk_ready;
      s_pk_data   = pk_data;
      s_tri_valid = tr_in_valid;
      s_tri_ready = tr_in_ready;
      s_tri_data  = tr_in_data;
      s_tro_valid = tr_out_valid;
      s_tro_ready = tr_out_ready;
      s_tro_data  = tr_out_data;
      s_tro_last  = tr_out_last;
      if (rst_n) begin
        core_high_count++;
        if (core_high_count == 1) core_last_low = core_low_count;
        core_low_count = 0;
      end else begin
        core_low_count++;
        core_high_count = 0;
      end
    endfunction

    static function automatic void sample_apb();
      s_presetn = presetn;
      s_pready  = apb_pready;
      s_pslverr = apb_pslverr;
      s_prdata  = apb_prdata;
      if (presetn) begin
        apb_high_count++;
        if (apb_high_count == 1) apb_last_low = apb_low_count;
        apb_low_count = 0;
      end else begin
        apb_low_count++;
        apb_high_count = 0;
      end
    endfunction

    static task automatic tick();
      @(posedge clk);
      #(CLK_DRIVE_NS);
    endtask

    static task automatic wait_clk(int count);
      repeat (count) @(posedge clk);
      #(CLK_DRIVE_NS);
    endtask

    static task automatic wait_pclk(int count);
      repeat (count) @(posedge pclk);
      #(PCLK_DRIVE_NS);
    endtask

    static function automatic logic [127:0] random_beat();
      return {$urandom, $urandom, $urandom, $urandom};
    endfunction

    // --------------------------------------------------------------------------
    // Case files
    // --------------------------------------------------------------------------

    static task automatic read_case(string name, int slice);
      string base;
      base = $sformatf("tests/cases/%s/s%0d_", name, slice);
      $readmemh({base, "store.hex"},  case_store);
      $readmemh({base, "coleq.hex"},  case_coleq);
      $readmemh({base, "roweq.hex"},  case_roweq);
      $readmemh({base, "prefix.hex"}, case_prefix);
      $readmemh({base, "chal.hex"},   case_chal);
      $readmemh({base, "expect.hex"}, case_expect);
      $readmemh({base, "meta.hex"},   case_meta);
      case_label = $sformatf("%s slice %0d", name, slice);
    endtask

    static function automatic int case_slice_count(string name);
      case_slices[0] = 0;
      $readmemh($sformatf("tests/cases/%s/slices.hex", name), case_slices);
      return int'(case_slices[0]);
    endfunction

    static function automatic int max_beats(int target);
      case (target)
        STORE:   return 1024;
        COLEQ:   return 256;
        ROWEQ:   return 128;
        default: return 64;
      endcase
    endfunction

    static function automatic logic [127:0] case_beat(int target, int index);
      case (target)
        STORE:   return case_store[index];
        COLEQ:   return case_coleq[index];
        ROWEQ:   return case_roweq[index];
        default: return case_prefix[index];
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Engine model for verdicts
    // --------------------------------------------------------------------------

    static function automatic void model_core_reset();
      for (int t = 0; t < 4; t++) model_valid[t] = 1'b0;
      model_prefix_error = 1'b0;
      model_load_active  = 1'b0;
      model_busy         = 1'b0;
    endfunction

    static function automatic int predict_load(int target, int count);
      if (count == 0 || count > max_beats(target)) return BAD_LOAD;
      if (model_load_active) return LOAD_ACTIVE;
      return ACCEPTED;
    endfunction

    static function automatic int predict_start();
      if (model_load_active) return LOAD_ACTIVE;
      if (model_busy) return BUSY;
      for (int t = 0; t < 4; t++) begin
        if (!model_valid[t]) return NOT_VALID;
      end
      if (model_prefix_error) return OFFSET_ERROR;
      if (model_columns == 0 || model_columns > 256 || model_columns > 4 * model_prefix_beats) begin
        return BAD_COLUMNS;
      end
      return ACCEPTED;
    endfunction

    static function automatic string verdict_name(int code);
      case (code)
        ACCEPTED:     return "ACCEPTED";
        BUSY:         return "BUSY";
        LOAD_ACTIVE:  return "LOAD_ACTIVE";
        NOT_VALID:    return "NOT_VALID";
        BAD_COLUMNS:  return "BAD_COLUMNS";
        OFFSET_ERROR: return "OFFSET_ERROR";
        BAD_LOAD:     return "BAD_LOAD";
        CORE_RESET:   return "CORE_RESET";
        APB_ABORTED:  return "(APB reset)";
        default:      return "?";
      endcase
    endfunction

    // --------------------------------------------------------------------------
    // Packed stream driver
    // --------------------------------------------------------------------------

    // Arm a stream without waiting for it; the beats go out as pk_ready allows.
    static task automatic pk_stream(int count);
      pk_abort    = 1'b0;
      pk_pause_at = -1;
      pk_next     = 0;
      pk_total    = count;
    endtask

    static task automatic pk_stop();
      pk_abort = 1'b1;
      tick();
      pk_total = 0;
      pk_next  = 0;
      tick();
      pk_abort = 1'b0;
    endtask

    // --------------------------------------------------------------------------
    // Transcript drivers
    // --------------------------------------------------------------------------

    // Called at a drive point; returns at the drive point after the transfer.
    static task automatic send_tr_in(logic [127:0] data);
      tr_in_valid_set = 1'b1;
      tr_in_data_set = data;
      do @(posedge clk); while (!(s_tri_valid && s_tri_ready));
      #(CLK_DRIVE_NS);
      tr_in_valid_set = 1'b0;
    endtask

    // --------------------------------------------------------------------------
    // Port model
    // --------------------------------------------------------------------------

    static function automatic bit core_quiet();
      return (!s_rst_n && core_low_count >= 4) ||
             (s_rst_n && core_high_count <= 2 && core_last_low >= 4);
    endfunction

    static function automatic bit lock_now();
      return pk_lock_watch && (r1_edge == 0 || clk_edge < r1_edge + FOLD1_MIN_CYCLES);
    endfunction

    static function automatic string beat_name(int beat);
      if (beat == BEATS - 2) return "final value";
      if (beat == BEATS - 1) return "final weight";
      return $sformatf("g(%0d) of round %0d", (beat % 2) * 2, beat / 2 + 1);
    endfunction

    // --------------------------------------------------------------------------
    // APB master
    // --------------------------------------------------------------------------

    // One APB3 transfer: setup, then access cycles until apb_pready. The host
    // gives up the transfer when the APB domain is reset under it.
    static task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                       output logic [31:0] rdata, output bit err, output bit aborted,
                                       output int waits);
      while (apb_busy) @(posedge pclk);
      apb_busy = 1'b1;
      if (!presetn) begin
        wait (presetn);
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
      end else if ($realtime != apb_done_at) begin
        @(posedge pclk);
        #(PCLK_DRIVE_NS);
      end
      apb_psel_set = 1'b1;
      apb_penable_set = 1'b0;
      apb_pwrite_set = write;
      apb_paddr_set = addr;
      apb_pwdata_set = write ? wdata : $urandom;
      apb_setups++;
      // the domain may still be held by its synchronizer just after a reset
      apb_fresh = apb_high_count < 4;
      rdata   = '0;
      err     = 1'b0;
      aborted = 1'b0;
      waits   = 0;
      @(posedge pclk);
      if (!s_presetn) begin
        aborted = 1'b1;
      end else begin
        #(PCLK_DRIVE_NS);
        apb_penable_set = 1'b1;
        forever begin
          @(posedge pclk);
          if (!s_presetn) begin
            aborted = 1'b1;
            break;
          end
          if (s_pready) begin
            rdata = s_prdata;
            err   = s_pslverr;
            break;
          end
          waits++;
          if (waits > APB_WAIT_LIMIT) begin
            report_error($sformatf("APB %0s of 0x%03h never ended", write ? "write" : "read", addr));
            finish_bench();
          end
        end
      end
      #(PCLK_DRIVE_NS);
      apb_psel_set = 1'b0;
      apb_penable_set = 1'b0;
      apb_done_at = $realtime;
      apb_aborted = aborted;
      apb_busy    = 1'b0;
    endtask

    static function automatic bit plain_register(logic [11:0] addr);
      return addr == ADDR_ID || addr == ADDR_COLUMNS || addr == ADDR_STATUS || addr == ADDR_VERDICT;
    endfunction

    static task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
      bit aborted;
      int waits;
      apb_transfer(1'b0, addr, '0, data, err, aborted, waits);
      if (aborted) begin
        err = 1'b1;
        return;
      end
      if (plain_register(addr) && waits != 0 && !apb_fresh) begin
        report_error($sformatf("read of 0x%03h took %0d wait cycles, a plain register takes none", addr, waits));
      end
    endtask

    static task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit err);
      logic [31:0] rdata;
      bit aborted;
      int waits;
      apb_transfer(1'b1, addr, data, rdata, err, aborted, waits);
      if (aborted) begin
        err = 1'b1;
        return;
      end
      if (plain_register(addr) && waits != 0 && !apb_fresh) begin
        report_error($sformatf("write of 0x%03h took %0d wait cycles, a plain register takes none", addr, waits));
      end
    endtask

    static task automatic read_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] want, string what);
      logic [31:0] data;
      bit err;
      apb_read(addr, data, err);
      if (err) begin
        report_error($sformatf("%s: read of 0x%03h ended with PSLVERR", what, addr));
      end else if ((data & mask) != (want & mask)) begin
        report_error($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                               what, addr, data, want, mask));
      end
    endtask

    static task automatic write_columns(int columns);
      bit err;
      apb_write(ADDR_COLUMNS, columns, err);
      if (err) report_error("COLUMNS write ended with PSLVERR");
      model_columns = columns & 'h1FF;
    endtask

    static task automatic snapshot(input logic [11:0] addr, output logic [31:0] data, output bit err);
      apb_read(addr, data, err);
    endtask

    // status bits 8 and 9 after a command
    static task automatic check_flags(int code, int expect_flag, string what);
      logic [31:0] status;
      bit err;
      apb_read(ADDR_STATUS, status, err);
      if (err) report_error({what, ": STATUS read ended with PSLVERR"});
      if (code == ACCEPTED) begin
        if (status[9:8] != 2'b00) begin
          report_error($sformatf("%s: accepted, yet STATUS[9:8] is %b", what, status[9:8]));
        end
        return;
      end
      if (expect_flag >= 0 && !status[expect_flag]) begin
        report_error($sformatf("%s: verdict %s, yet STATUS.%s is clear", what, verdict_name(code),
                               expect_flag == BIT_ABORTED ? "ABORTED" : "REFUSED"));
      end
      if (expect_flag < 0 && status[9:8] == 2'b00) begin
        report_error($sformatf("%s: verdict %s, yet neither REFUSED nor ABORTED is set", what, verdict_name(code)));
      end
      apb_write(ADDR_STATUS, 32'h300, err);
      if (err) report_error({what, ": write of 1s to STATUS[9:8] ended with PSLVERR"});
      read_expect(ADDR_STATUS, 32'h300, 32'h0, {what, ": STATUS[9:8] after clearing"});
    endtask

    // A command transfer, then VERDICT. Returns APB_ABORTED when an APB reset
    // took the transfer away.
    static task automatic apb_command(input logic [11:0] addr, input logic [31:0] wdata, output int code);
      logic [31:0] rdata;
      logic [31:0] verdict;
      bit err, aborted, verr;
      int waits;
      apb_transfer(1'b1, addr, wdata, rdata, err, aborted, waits);
      if (aborted) begin
        code = APB_ABORTED;
        return;
      end
      apb_read(ADDR_VERDICT, verdict, verr);
      if (apb_aborted) begin
        code = APB_ABORTED;
        return;
      end
      if (verr) begin
        report_error("VERDICT read ended with PSLVERR");
        verdict = 32'hFFFF_FFFF;
      end
      if (verdict[31:3] != 0) report_error($sformatf("VERDICT reads 0x%08h, bits 31:3 set", verdict));
      code = int'(verdict[2:0]);
      if (err && code == ACCEPTED) report_error("command ended with PSLVERR, yet VERDICT reads ACCEPTED");
      if (!err && code != ACCEPTED) begin
        report_error($sformatf("command ended without PSLVERR, yet VERDICT reads %s", verdict_name(code)));
      end
    endtask

    // --------------------------------------------------------------------------
    // Loads and slices
    // --------------------------------------------------------------------------

    // source 0 streams the case table, source 1 the beats already in pk_beats
    static task automatic command_load(input int target, input int count, output int code);
      int want;
      want = predict_load(target, count);
      if (want == ACCEPTED) begin
        pk_allow_beats = count;
        pk_lock_watch  = slice_running && (r1_edge == 0 || clk_edge < r1_edge + FOLD1_MIN_CYCLES);
        pk_first_ready = 0;
        pk_load_target = target;
        pk_load_beats  = count;
        pk_ready_seen  = 1'b0;
      end
      apb_command(ADDR_LOAD, (count << 16) | target, code);
      if (code != want) begin
        report_error($sformatf("LOAD target %0d of %0d beats: verdict %s, expected %s",
                               target, count, verdict_name(code), verdict_name(want)));
      end
      if (code == ACCEPTED) begin
        model_load_active = 1'b1;
        model_valid[target] = 1'b0;
        if (target == PREFIX) model_prefix_error = 1'b0;
      end else if (want == ACCEPTED) begin
        pk_allow_beats = 0;
        pk_lock_watch  = 1'b0;
      end
      check_flags(code, BIT_REFUSED, $sformatf("LOAD target %0d", target));
    endtask

    static function automatic bit prefix_in_error(int count);
      int previous;
      int value;
      previous = 0;
      for (int n = 0; n < count; n++) begin
        for (int lane = 0; lane < 4; lane++) begin
          value = int'(pk_beats[n][32 * lane +: 13]);
          if (value < previous || value > 4096) return 1'b1;
          previous = value;
        end
      end
      return 1'b0;
    endfunction

    static task automatic wait_stream(int count, string what);
      longint limit;
      limit = clk_edge + 40 * count + 50000;
      while (pk_next < count) begin
        tick();
        if (clk_edge > limit) begin
          report_error($sformatf("%s: load stuck after %0d of %0d beats", what, pk_next, count));
          finish_bench();
        end
      end
    endtask

    static task automatic finish_load(int target, int count);
      // the last prefix beat is still being written when it is taken
      wait_clk(20);
      model_load_active = 1'b0;
      model_valid[target] = 1'b1;
      if (target == PREFIX) begin
        model_prefix_error = prefix_in_error(count);
        model_prefix_beats = count;
        if (model_prefix_error) model_valid[target] = 1'b0;
      end
      pk_lock_watch = 1'b0;
    endtask

    static task automatic load_table(int target, int count, int source);
      int code;
      if (source == 0) begin
        for (int n = 0; n < count; n++) pk_beats[n] = case_beat(target, n);
      end
      command_load(target, count, code);
      if (code != ACCEPTED) return;
      pk_stream(count);
      wait_stream(count, $sformatf("%s target %0d", case_label, target));
      finish_load(target, count);
    endtask

    static task automatic load_case_tables();
      for (int target = 0; target < 4; target++) begin
        int count;
        count = int'(case_meta[4 + target]);
        if (count > 0) load_table(target, count, 0);
      end
    endtask

    static task automatic arm_slice(bit checked);
      for (int j = 0; j < ROUNDS; j++) run_chal[j] = checked ? case_chal[j] : random_beat();
      for (int b = 0; b < BEATS; b++) run_expect[b] = case_expect[b];
      run_cycles    = int'(case_meta[1]);
      run_checked   = checked;
      run_label     = case_label;
      tro_index     = 0;
      g2_count      = 0;
      chal_taken    = 0;
      round_waiting = 1'b0;
      r1_edge       = 0;
      slice_done    = 1'b0;
      progress_edge = clk_edge;
    endtask

    static task automatic command_start(output int code);
      int want;
      int epoch;
      want  = predict_start();
      epoch = core_epoch;
      apb_command(ADDR_START, $urandom, code);
      if (code != want) begin
        report_error($sformatf("START (%s): verdict %s, expected %s", case_label, verdict_name(code),
                               verdict_name(want)));
      end
      if (code == ACCEPTED && epoch == core_epoch) begin
        slice_running = 1'b1;
        model_busy    = 1'b1;
        progress_edge = clk_edge;
      end
      check_flags(code, BIT_REFUSED, "START");
    endtask

    static task automatic start_slice(bit checked);
      int code;
      arm_slice(checked);
      command_start(code);
      if (code != ACCEPTED) begin
        report_error($sformatf("%s: START refused (%s), stopping", case_label, verdict_name(code)));
        finish_bench();
      end
    endtask

    static task automatic serve_challenges(int epoch);
      int delay;
      for (int j = 0; j < ROUNDS; j++) begin
        wait (g2_count > j || core_epoch != epoch || !slice_running);
        if (core_epoch != epoch || !slice_running) return;
        #(CLK_DRIVE_NS);
        delay = (j == 0 && chal_r1_delay >= 0) ? chal_r1_delay : $urandom_range(chal_delay_max, chal_delay_min);
        if (delay > 0) wait_clk(delay);
        if (core_epoch != epoch) return;
        send_tr_in(run_chal[j]);
        if (chal_duplicate) send_tr_in(run_chal[j]);
        if (chal_early && j < ROUNDS - 1) send_tr_in(random_beat());
      end
    endtask

    static task automatic wait_slice_end();
      int epoch;
      epoch = core_epoch;
      wait (slice_done || core_epoch != epoch);
      #(CLK_DRIVE_NS);
    endtask

    static task automatic check_figures(output int cycles, output int latency);
      logic [31:0] data;
      bit err;
      snapshot(ADDR_CYCLES, data, err);
      cycles = int'(data);
      if (err) report_error("CYCLES snapshot ended with PSLVERR");
      else if (cycles != run_cycles) begin
        report_error($sformatf("%s: CYCLES %0d, model %0d (difference %0d)", run_label, cycles, run_cycles,
                               cycles - run_cycles));
      end
      snapshot(ADDR_LATENCY, data, err);
      latency = int'(data[7:0]);
      if (err) report_error("LATENCY snapshot ended with PSLVERR");
      else if (data[31:8] != 0) report_error($sformatf("LATENCY reads 0x%08h, bits 31:8 set", data));
      else if (latency > LATENCY_LIMIT) begin
        report_error($sformatf("%s: LATENCY %0d, above %0d", run_label, latency, LATENCY_LIMIT));
      end
      if (latency > run_max_latency) run_max_latency = latency;
      snapshot(ADDR_DROPPED, data, err);
      if (err) report_error("DROPPED snapshot ended with PSLVERR");
      else if (data != exp_dropped) begin
        report_error($sformatf("%s: DROPPED %0d, expected %0d", run_label, data, exp_dropped));
      end
      info($sformatf("%s: CYCLES %0d (model %0d), LATENCY %0d, DROPPED %0d", run_label, cycles, run_cycles,
                     latency, exp_dropped));
    endtask

    static task automatic run_case_slice(string name, int slice, output int cycles, output int latency);
      int epoch;
      read_case(name, slice);
      load_case_tables();
      write_columns(int'(case_meta[0]));
      read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, case_meta[0], "COLUMNS");
      start_slice(1'b1);
      epoch = core_epoch;
      fork
        serve_challenges(epoch);
      join_none
      wait_slice_end();
      check_figures(cycles, latency);
    endtask

    // --------------------------------------------------------------------------
    // Resets
    // --------------------------------------------------------------------------

    static task automatic core_reset_fall();
      rst_n_set = 1'b0;
      core_epoch++;
      model_core_reset();
    endtask

    static task automatic core_reset_pulse(real width_ns);
      core_reset_fall();
      #(width_ns);
      rst_n_set = 1'b1;
    endtask

    static task automatic apb_reset_pulse(real width_ns);
      apb_epoch++;
      presetn_set = 1'b0;
      model_columns = 0;
      #(width_ns);
      presetn_set = 1'b1;
    endtask

    static task automatic both_reset_pulse(real width_ns);
      apb_epoch++;
      presetn_set = 1'b0;
      model_columns = 0;
      core_reset_fall();
      #(width_ns);
      rst_n_set = 1'b1;
      presetn_set = 1'b1;
    endtask

    static task automatic wait_core_ready();
      logic [31:0] status;
      bit err;
      wait (rst_n && presetn);
      wait_clk(8);
      for (int i = 0; i < 40; i++) begin
        apb_read(ADDR_STATUS, status, err);
        if (!err && !status[BIT_CORE_RESET]) begin
          // the other status bits may pass their synchronizers a cycle later
          wait_pclk(4);
          return;
        end
      end
      report_error("STATUS.CORE_RESET never cleared after the core reset");
      finish_bench();
    endtask

    static task automatic check_idle_status(logic [31:0] mask, string what);
      logic [31:0] want;
      want = '0;
      for (int t = 0; t < 4; t++) want[BIT_VALID_STORE + t] = model_valid[t];
      want[BIT_OFFSET_ERROR] = model_prefix_error;
      want[BIT_BUSY]         = model_busy;
      want[BIT_LOADING]      = model_load_active;
      read_expect(ADDR_STATUS, mask, want, what);
    endtask

    // --------------------------------------------------------------------------
    // Tests
    // --------------------------------------------------------------------------

    static task automatic test_cases(string name);
      int slices, cycles, latency;
      slices = case_slice_count(name);
      if (slices < 1) begin
        report_error($sformatf("case %s has no slices", name));
        return;
      end
      for (int s = 0; s < slices; s++) run_case_slice(name, s, cycles, latency);
    endtask

    static task automatic test_workload();
      int cycles, latency;
      run_case_slice("workload", 0, cycles, latency);
      $display("FIGURE slice_cycles %0d", cycles);
      $display("FIGURE multipliers %0d", multipliers);
    endtask

    static task automatic test_random();
      pk_gap_percent = 10;
      pk_gap_max     = 3;
      tro_mode       = READY_LIGHT;
      chal_delay_min = 0;
      chal_delay_max = 30;
      chal_duplicate = 1'b1;
      chal_early     = 1'b1;
      test_cases("random");
    endtask

    static task automatic background_reads();
      logic [31:0] data;
      logic [11:0] addr;
      bit err;
      while (bg_reads) begin
        case ($urandom_range(6, 0))
          0: addr = ADDR_ID;
          1: addr = ADDR_COLUMNS;
          2: addr = ADDR_STATUS;
          3: addr = ADDR_VERDICT;
          4: addr = ADDR_LATENCY;
          5: addr = ADDR_CYCLES;
          default: addr = ADDR_DROPPED;
        endcase
        apb_read(addr, data, err);
        if (err) report_error($sformatf("background read of 0x%03h ended with PSLVERR", addr));
        if (addr == ADDR_ID && data[31:16] != 16'h5CE0) report_error($sformatf("ID reads 0x%08h", data));
        if (addr == ADDR_COLUMNS && data != model_columns) begin
          report_error($sformatf("COLUMNS reads %0d, written %0d", data, model_columns));
        end
        if (addr == ADDR_LATENCY && data > LATENCY_LIMIT) report_error($sformatf("LATENCY reads %0d", data));
        wait_pclk($urandom_range(12, 0));
      end
    endtask

    static task automatic test_stalls();
      int cycles_stalled, latency_stalled, cycles_free, latency_free;
      pk_gap_percent = 40;
      pk_gap_max     = 20;
      tro_mode       = READY_STRETCH;
      chal_delay_min = 0;
      chal_delay_max = 400;
      bg_reads       = 1'b1;
      fork
        background_reads();
      join_none
      run_case_slice("stalls", 0, cycles_stalled, latency_stalled);
      bg_reads = 1'b0;

      // the same slice again without any stall, tables kept
      pk_gap_percent = 0;
      tro_mode       = READY_ALWAYS;
      chal_delay_max = 0;
      wait_pclk(20);
      begin
        int epoch;
        longint start_edge;
        logic [31:0] data;
        bit err;
        start_edge = clk_edge;
        start_slice(1'b1);
        epoch = core_epoch;
        fork
          serve_challenges(epoch);
        join_none

        // the accepted START clears the last slice's figures
        snapshot(ADDR_LATENCY, data, err);
        if (err || data != 0) report_error($sformatf("LATENCY reads %0d just after a START", data));
        snapshot(ADDR_CYCLES, data, err);
        if (err || longint'(data) > clk_edge - start_edge) begin
          report_error($sformatf("CYCLES reads %0d just after a START, %0d clk cycles in", data,
                                 clk_edge - start_edge));
        end
        wait_slice_end();
        check_figures(cycles_free, latency_free);
      end
      if (cycles_stalled != cycles_free) begin
        report_error($sformatf("CYCLES %0d under stalls, %0d without", cycles_stalled, cycles_free));
      end
      if (latency_stalled != latency_free) begin
        report_error($sformatf("LATENCY %0d under stalls, %0d without", latency_stalled, latency_free));
      end
    endtask

    static task automatic test_values();
      test_cases("values");
    endtask

    static task automatic test_loadlock();
      int code, epoch, cycles, latency;
      longint first_ready;

      // slice 0 of the loadlock case
      read_case("loadlock", 0);
      load_case_tables();
      write_columns(int'(case_meta[0]));
      start_slice(1'b1);
      epoch = core_epoch;

      // next slice's store commanded at once with pk_valid held high
      read_case("workload", 0);
      for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
      pk_stream(1024);
      wait_clk(2);
      command_load(STORE, 1024, code);
      if (!pk_lock_watch) report_error("bench: store load not seen as locked");
      chal_r1_delay = 100;
      fork
        serve_challenges(epoch);
      join_none

      // a START while the load is at beat 512 is refused
      pk_pause_at = 512;
      wait_stream(512, "locked store load");
      first_ready = pk_first_ready;
      info($sformatf("locked store load: first pk_ready %0d cycles after r1 was taken", first_ready - r1_edge));
      if (r1_edge == 0 || first_ready == 0 || first_ready < r1_edge + FOLD1_MIN_CYCLES) begin
        report_error("store load took beats before the round-1 fold could have ended");
      end
      wait_clk(4);
      command_start(code);
      pk_pause_at = -1;
      wait_stream(1024, "store load");
      finish_load(STORE, 1024);

      // the other tables during rounds 2 to 12, pk_valid held high
      for (int target = COLEQ; target <= PREFIX; target++) begin
        for (int n = 0; n < max_beats(target); n++) pk_beats[n] = case_beat(target, n);
        pk_stream(max_beats(target));
        wait_clk(2);
        command_load(target, max_beats(target), code);
        wait_stream(max_beats(target), $sformatf("target %0d", target));
        finish_load(target, max_beats(target));
      end
      if (!slice_running) report_error("the next slice's loads did not run during rounds 2 to 12");
      wait_slice_end();
      check_figures(cycles, latency);

      // START at beat 512 of a load with no slice running
      read_case("workload", 0);
      for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
      command_load(STORE, 1024, code);
      pk_stream(1024);
      pk_pause_at = 512;
      wait_stream(512, "store reload");
      wait_clk(4);
      command_start(code);
      pk_pause_at = -1;
      wait_stream(1024, "store reload");
      finish_load(STORE, 1024);

      // 256-column slice on the tables loaded under the lock, with its own
      // prefix table commanded again under the lock of round 1
      chal_r1_delay = -1;
      write_columns(int'(case_meta[0]));
      start_slice(1'b1);
      epoch = core_epoch;
      for (int n = 0; n < 64; n++) pk_beats[n] = case_prefix[n];
      pk_stream(64);
      wait_clk(2);
      command_load(PREFIX, 64, code);
      if (!pk_lock_watch) report_error("bench: prefix load not seen as locked");
      fork
        serve_challenges(epoch);
      join_none
      wait_stream(64, "locked prefix load");
      finish_load(PREFIX, 64);
      wait_slice_end();
      check_figures(cycles, latency);
    endtask

    // minimal loads that make every target valid
    static task automatic load_minimal();
      load_table(STORE, 1, 0);
      load_table(COLEQ, 1, 0);
      load_table(ROWEQ, 2, 0);
      load_table(PREFIX, 64, 0);
    endtask

    static task automatic test_core_reset();
      int code, epoch, cycles, latency, handshake_clk, cycles_again, latency_again;
      string outcomes;
      realtime t0;
      logic [31:0] data, held_cycles;
      bit err;

      read_case("resets", 0);
      write_columns(int'(case_meta[0]));

      // reset in mid-load
      for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
      command_load(STORE, 1024, code);
      pk_stream(1024);
      wait_stream($urandom_range(600, 100), "store load");
      core_reset_pulse(RESET_MIN_NS);
      pk_stop();
      wait_core_ready();
      check_idle_status(32'hFF, "after a reset in mid-load");
      command_start(code);

      // reset in mid-round
      load_case_tables();
      start_slice(1'b1);
      wait_clk($urandom_range(3000, 500));
      core_reset_pulse(RESET_MIN_NS);
      wait_core_ready();
      check_idle_status(32'hFF, "after a reset in round 1");
      command_start(code);

      // reset between g(2) of round 1 and its challenge, the challenge left over
      load_case_tables();
      tro_mode = READY_STRETCH;
      start_slice(1'b1);
      wait (g2_count >= 1);
      tro_mode = READY_ALWAYS;
      wait_clk(10);
      if (!round_waiting) report_error("round 1 not waiting for its challenge");
      fork
        core_reset_pulse(RESET_MIN_NS);
        begin
          wait_clk(6);
          send_tr_in(case_chal[0]);
        end
      join
      wait_core_ready();
      if (exp_dropped != 1) report_error($sformatf("bench: %0d beats dropped after the reset", exp_dropped));
      snapshot(ADDR_DROPPED, data, err);
      if (err || data != 1) report_error($sformatf("leftover challenge: DROPPED reads %0d (PSLVERR %0d), expected 1", data, err));
      check_idle_status(32'hFF, "after a reset while round 1 waited");
      command_start(code);

      // reset while g(0) of round 2 waits under back-pressure, g(2) not yet shown
      load_case_tables();
      start_slice(1'b1);
      epoch = core_epoch;
      fork
        serve_challenges(epoch);
      join_none
      wait (g2_count >= 1);
      #(CLK_DRIVE_NS);
      tr_out_ready_set = 1'b1;
      tro_mode = READY_MANUAL;
      tick();
      tr_out_ready_set = 1'b0;
      while (!(tr_out_valid && tro_index == 2)) tick();
      wait_clk($urandom_range(40, 8));
      snapshot(ADDR_LATENCY, data, err);
      if (err || data == 0 || data > LATENCY_LIMIT) begin
        report_error($sformatf("LATENCY reads %0d (PSLVERR %0d) while g(0) of round 2 waits", data, err));
      end
      snapshot(ADDR_CYCLES, held_cycles, err);
      wait_clk($urandom_range(60, 10));
      snapshot(ADDR_CYCLES, data, err);
      if (err || data != held_cycles) begin
        report_error($sformatf("CYCLES went from %0d to %0d while g(0) of round 2 waited on tr_out_ready",
                               held_cycles, data));
      end
      if (tro_index != 2 || !tr_out_valid) report_error("g(0) of round 2 not held under back-pressure");
      core_reset_pulse(RESET_MIN_NS);
      wait_core_ready();
      tro_mode = READY_ALWAYS;
      check_idle_status(32'hFF, "after a reset while g(0) of round 2 waited");
      snapshot(ADDR_LATENCY, data, err);
      if (err || data != 0) report_error($sformatf("LATENCY %0d after a reset under a held g(0)", data));
      snapshot(ADDR_CYCLES, data, err);
      if (err || data != 0) report_error($sformatf("CYCLES %0d after a reset under a held g(0)", data));
      command_start(code);

      // reload, rerun, compare
      load_case_tables();
      start_slice(1'b1);
      epoch = core_epoch;
      fork
        serve_challenges(epoch);
      join_none
      wait_slice_end();
      check_figures(cycles, latency);

      // the same slice with no reset before it, tables kept
      start_slice(1'b1);
      epoch = core_epoch;
      fork
        serve_challenges(epoch);
      join_none
      wait_slice_end();
      check_figures(cycles_again, latency_again);
      if (latency != latency_again || cycles != cycles_again) begin
        report_error($sformatf("LATENCY %0d and CYCLES %0d after the reset under a held g(0), %0d and %0d without",
                               latency, cycles, latency_again, cycles_again));
      end

      // handshake length, from a snapshot read under the same handshake
      wait_pclk(1);
      t0 = $realtime;
      snapshot(ADDR_CYCLES, data, err);
      handshake_clk = $rtoi(($realtime - t0) / clk_period_ns) + 4;
      info($sformatf("command handshake sweep over %0d clk cycles", handshake_clk));

      // reset in each clk cycle of a LOAD handshake
      outcomes = "";
      for (int k = 0; k <= handshake_clk; k++) begin
        int setups;
        setups = apb_setups;
        for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
        pk_stream(1024);
        fork
          command_load_free(STORE, 1024, code);
          begin
            wait (apb_setups == setups + 1);
            #(k * clk_period_ns);
            core_reset_pulse(RESET_MIN_NS);
          end
        join
        check_reset_verdict(code, $sformatf("LOAD with a core reset %0d cycles in", k));
        outcomes = {outcomes, outcome_letter(code)};
        wait_core_ready();
        // the stream stays offered: a load rerun after the reset would take it
        wait_clk(40);
        check_idle_status(32'hFF, $sformatf("after a core reset %0d cycles into a LOAD", k));
        pk_stop();
      end
      info({"LOAD under a core reset, by cycle (A accepted, R aborted): ", outcomes});

      // reset in each clk cycle of a START handshake
      outcomes = "";
      for (int k = 0; k <= handshake_clk; k++) begin
        int setups;
        load_minimal();
        write_columns(int'(case_meta[0]));
        arm_slice(1'b0);
        setups = apb_setups;
        fork
          command_start_free(code);
          begin
            wait (apb_setups == setups + 1);
            #(k * clk_period_ns);
            core_reset_pulse(RESET_MIN_NS);
          end
        join
        check_reset_verdict(code, $sformatf("START with a core reset %0d cycles in", k));
        outcomes = {outcomes, outcome_letter(code)};
        wait_core_ready();
        check_idle_status(32'hFF, $sformatf("after a core reset %0d cycles into a START", k));
        command_start(code);
      end
      info({"START under a core reset, by cycle (A accepted, R aborted): ", outcomes});

      // commands and snapshots while the core is held in reset
      core_reset_fall();
      wait_pclk(8);
      read_expect(ADDR_STATUS, 32'h1, 32'h1, "STATUS.CORE_RESET while the core is held in reset");
      apb_command(ADDR_LOAD, (4 << 16) | COLEQ, code);
      if (code != CORE_RESET) report_error($sformatf("LOAD in a core reset: verdict %s", verdict_name(code)));
      check_flags(code, BIT_REFUSED, "LOAD in a core reset");
      apb_command(ADDR_START, 0, code);
      if (code != CORE_RESET) report_error($sformatf("START in a core reset: verdict %s", verdict_name(code)));
      check_flags(code, BIT_REFUSED, "START in a core reset");
      foreach (SNAPSHOT_ADDRESSES[i]) begin
        snapshot(SNAPSHOT_ADDRESSES[i], data, err);
        if (!err || data != 0) begin
          report_error($sformatf("snapshot of 0x%03h in a core reset: PSLVERR %0d, data %0d",
                                 SNAPSHOT_ADDRESSES[i], err, data));
        end
      end
      rst_n_set = 1'b1;
      wait_core_ready();
      check_idle_status(32'h3FF, "after commands in a core reset");

      // pk, tr_in and APB in the first cycle after the reset ends
      for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
      core_reset_fall();
      #(RESET_MIN_NS);
      pk_stream(4);
      rst_n_set = 1'b1;
      fork
        begin
          tick();
          send_tr_in(random_beat());
        end
        begin
          apb_read(ADDR_CYCLES, data, err);
          if (data != 0) report_error($sformatf("CYCLES reads %0d right after the core reset", data));
          info($sformatf("snapshot in the first cycle after the core reset: PSLVERR %0d", err));
        end
      join
      wait_core_ready();
      wait_clk(20);
      if (pk_next != 0) report_error("a pk beat was taken after the core reset with no load");
      pk_stop();
      snapshot(ADDR_DROPPED, data, err);
      if (err || data != exp_dropped || exp_dropped != 1) begin
        report_error($sformatf("tr_in beat after the reset: DROPPED %0d, bench %0d, expected 1", data, exp_dropped));
      end
    endtask

    // command variants whose verdict a reset may change
    static task automatic command_load_free(input int target, input int count, output int code);
      pk_allow_beats = count;
      pk_lock_watch  = 1'b0;
      pk_load_target = target;
      pk_load_beats  = count;
      pk_ready_seen  = 1'b0;
      apb_command(ADDR_LOAD, (count << 16) | target, code);
    endtask

    static task automatic command_start_free(output int code);
      apb_command(ADDR_START, $urandom, code);
    endtask

    static function automatic string outcome_letter(int code);
      if (code == ACCEPTED) return "A";
      if (code == CORE_RESET) return "R";
      if (code == APB_ABORTED) return "-";
      return "?";
    endfunction

    static task automatic check_reset_verdict(int code, string what);
      if (code == ACCEPTED) begin
        check_flags(code, -1, what);
        return;
      end
      if (code != CORE_RESET) begin
        report_error($sformatf("%s: verdict %s, expected ACCEPTED or CORE_RESET", what, verdict_name(code)));
      end
      check_flags(code, BIT_ABORTED, what);
    endtask

    static task automatic test_apb_reset();
      int code, epoch, cycles, latency;
      logic [31:0] data;
      bit err;

      read_case("resets", 0);
      load_case_tables();
      write_columns(int'(case_meta[0]));
      start_slice(1'b1);
      epoch = core_epoch;
      fork
        serve_challenges(epoch);
      join_none

      // a refusal to leave in VERDICT and STATUS
      command_start(code);
      apb_command(ADDR_START, 0, code);
      write_columns(77);

      // reset in mid-traffic: under a snapshot read
      fork
        begin
          apb_read(ADDR_CYCLES, data, err);
        end
        begin
          wait_pclk(2);
          apb_reset_pulse(RESET_MIN_NS);
        end
      join
      check_apb_cleared("after an APB reset under a snapshot read", 1'b1);

      // an access in the first cycle after the reset ends
      write_columns(12);
      apb_epoch++;
      presetn_set = 1'b0;
      model_columns = 0;
      #(RESET_MIN_NS);
      presetn_set = 1'b1;
      read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 0, "COLUMNS in the first cycle after the APB reset");

      // an access held open across a whole APB reset; apb_pready must stay low
      write_columns(13);
      fork
        apb_reset_pulse(RESET_MIN_NS);
        hold_access_through_reset(ADDR_COLUMNS);
      join
      read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 0, "COLUMNS after an access held across the APB reset");

      // reset in each pclk cycle of a LOAD handshake, once the lock has ended
      wait (tro_index >= 3);
      #(CLK_DRIVE_NS);
      for (int k = 0; k < 8; k++) begin
        int setups;
        pk_beats[0] = case_store[0];
        pk_stream(1);
        write_columns(40 + k);
        setups = apb_setups;
        fork
          command_load_free(STORE, 1, code);
          begin
            wait (apb_setups == setups + 1);
            #(k * 2.0 * PCLK_HALF_NS + $urandom_range(4000, 0) / 1000.0);
            apb_reset_pulse(RESET_MIN_NS);
          end
        join
        if (code != APB_ABORTED && code != ACCEPTED) begin
          report_error($sformatf("LOAD with an APB reset %0d cycles in: verdict %s", k, verdict_name(code)));
        end
        wait_pclk(2);
        wait_clk(40);
        if (pk_next == 0) begin
          info($sformatf("APB reset %0d cycles into a LOAD: not carried out", k));
          pk_allow_beats = 0;
        end else begin
          info($sformatf("APB reset %0d cycles into a LOAD: carried out", k));
        end
        pk_stop();
        check_apb_cleared($sformatf("after an APB reset %0d cycles into a LOAD", k), code == APB_ABORTED);
        read_expect(ADDR_STATUS, 32'h0000_007F, 32'h0000_007A,
                    $sformatf("STATUS after an APB reset %0d cycles into a LOAD", k));
      end

      wait_slice_end();
      check_figures(cycles, latency);
    endtask

    // The host keeps psel and penable high from inside the reset until the
    // domain is out of it, then leaves the transfer; the reset has no slave
    // state to finish it from.
    static task automatic hold_access_through_reset(logic [11:0] addr);
      while (apb_busy) @(posedge pclk);
      apb_busy = 1'b1;
      wait (!presetn);
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      apb_psel_set    = 1'b1;
      apb_penable_set = 1'b0;
      apb_pwrite_set  = 1'b0;
      apb_paddr_set   = addr;
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      apb_penable_set = 1'b1;
      wait (presetn);
      @(posedge pclk);
      #(PCLK_DRIVE_NS);
      apb_psel_set    = 1'b0;
      apb_penable_set = 1'b0;
      apb_done_at     = $realtime;
      apb_busy        = 1'b0;
    endtask

    static task automatic check_apb_cleared(string what, bit verdict_cleared);
      read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 0, {what, ": COLUMNS"});
      if (verdict_cleared) read_expect(ADDR_VERDICT, 32'hFFFF_FFFF, 0, {what, ": VERDICT"});
      read_expect(ADDR_STATUS, 32'h300, 0, {what, ": STATUS[9:8]"});
    endtask

    // --------------------------------------------------------------------------
    // Random traffic for the reset run
    // --------------------------------------------------------------------------

    static task automatic random_traffic(int actions);
      logic [31:0] data;
      bit err;
      int code, target, count, sent;
      for (int a = 0; a < actions; a++) begin
        case ($urandom_range(7, 0))
          0, 1: begin
            case ($urandom_range(3, 0))
              0: read_expect(ADDR_ID, 32'hFFFF_00FF, 32'h5CE0_0001, "ID");
              1: read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, model_columns, "COLUMNS");
              2: snapshot(ADDR_CYCLES, data, err);
              default: begin
                snapshot(ADDR_DROPPED, data, err);
                if (!err && data != exp_dropped) begin
                  report_error($sformatf("DROPPED %0d, expected %0d", data, exp_dropped));
                end
              end
            endcase
          end
          2: write_columns($urandom_range(3, 0) == 0 ? $urandom_range(511, 0) : $urandom_range(256, 1));
          3, 4: begin
            if (!model_load_active) begin
              target = $urandom_range(3, 0);
              count  = $urandom_range(9, 0) == 0 ? $urandom_range(1100, 0) : $urandom_range(max_beats(target), 1);
              for (int n = 0; n < 1024; n++) pk_beats[n] = case_beat(target, n);
              command_load(target, count, code);
              info($sformatf("traffic: LOAD target %0d of %0d beats, %s", target, count, verdict_name(code)));
              if (code == ACCEPTED && model_busy) begin
                // the target may be locked, so the load is left to run
                pk_stream(count);
                pk_pause_at = $urandom_range(count - 1, 0);
              end else if (code == ACCEPTED) begin
                sent = $urandom_range(count, count / 2);
                pk_stream(count);
                pk_pause_at = sent;
                wait_stream(sent, "random load");
                if (sent == count) finish_load(target, count);
              end
            end else begin
              command_load(STORE, 4, code);
            end
          end
          5: if (traffic_start) begin
            arm_slice(1'b0);
            command_start(code);
          end
          6: send_tr_in(random_beat());
          default: wait_clk($urandom_range(300, 1));
        endcase
      end
    endtask

    static task automatic test_resets();
      int code, epoch, cycles, latency, handshake_clk;
      string outcomes;
      realtime t0;
      logic [31:0] data;
      bit err;

      read_case("resets", 0);
      pk_gap_percent = 20;
      pk_gap_max     = 4;
      tro_mode       = READY_LIGHT;

      // core reset alone, then both together, from random states
      for (int kind = 0; kind < 2; kind++) begin
        traffic_start = 1'b1;
        load_case_tables();
        random_traffic($urandom_range(12, 3));
        pk_pause_at = -1;
        fork
          background_reads_until_reset();
        join_none
        wait_clk($urandom_range(200, 1));
        if (kind == 0) core_reset_pulse(RESET_MIN_NS);
        else both_reset_pulse(RESET_MIN_NS);
        pk_stop();
        wait_core_ready();
        check_idle_status(32'hFF, kind == 0 ? "after a core reset from random traffic" :
                                               "after both resets from random traffic");
        if (kind == 1) begin
          read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 0, "COLUMNS after both resets");
          read_expect(ADDR_VERDICT, 32'hFFFF_FFFF, 0, "VERDICT after both resets");
          read_expect(ADDR_STATUS, 32'h300, 0, "STATUS[9:8] after both resets");
        end else begin
          apb_write(ADDR_STATUS, 32'h300, err);
        end
        snapshot(ADDR_CYCLES, data, err);
        if (err || data != 0) report_error($sformatf("CYCLES %0d after the core reset", data));
        snapshot(ADDR_LATENCY, data, err);
        if (err || data != 0) report_error($sformatf("LATENCY %0d after the core reset", data));
        snapshot(ADDR_DROPPED, data, err);
        if (err || data != exp_dropped) begin
          report_error($sformatf("DROPPED %0d after the core reset, expected %0d", data, exp_dropped));
        end
      end
      traffic_start = 1'b0;

      // both resets in each clk cycle of a START handshake
      load_minimal();
      write_columns(int'(case_meta[0]));
      wait_pclk(1);
      t0 = $realtime;
      snapshot(ADDR_CYCLES, data, err);
      handshake_clk = $rtoi(($realtime - t0) / clk_period_ns) + 4;
      outcomes = "";
      for (int k = 0; k <= handshake_clk; k++) begin
        int setups;
        if (k > 0) begin
          load_minimal();
          write_columns(int'(case_meta[0]));
        end
        arm_slice(1'b0);
        setups = apb_setups;
        fork
          command_start_free(code);
          begin
            wait (apb_setups == setups + 1);
            #(k * clk_period_ns);
            both_reset_pulse(RESET_MIN_NS);
          end
        join
        if (code != APB_ABORTED) begin
          check_reset_verdict(code, $sformatf("START with both resets %0d cycles in", k));
        end
        outcomes = {outcomes, outcome_letter(code)};
        wait_core_ready();
        check_idle_status(32'h3FF, $sformatf("after both resets %0d cycles into a START", k));
        read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 0, "COLUMNS after both resets");
      end
      info({"START under both resets, by cycle (A accepted, R aborted, - withdrawn): ", outcomes});

      // APB reset alone under a running slice, then the slice must pass
      pk_gap_percent = 0;
      load_case_tables();
      write_columns(int'(case_meta[0]));
      start_slice(1'b1);
      epoch = core_epoch;
      fork
        serve_challenges(epoch);
      join_none
      random_traffic($urandom_range(10, 3));
      fork
        background_reads_until_reset();
      join_none
      wait_clk($urandom_range(300, 1));
      apb_reset_pulse(RESET_MIN_NS);
      wait_pclk(6);
      check_apb_cleared("after an APB reset under a slice", 1'b1);
      check_idle_status(32'hFF, "STATUS after the APB reset under a slice");
      wait_slice_end();
      check_figures(cycles, latency);
    endtask

    static task automatic background_reads_until_reset();
      logic [31:0] data;
      bit err;
      int epoch, apb_at;
      epoch  = core_epoch;
      apb_at = apb_epoch;
      while (apb_at == apb_epoch && epoch == core_epoch) begin
        case ($urandom_range(2, 0))
          0: apb_read(ADDR_STATUS, data, err);
          1: snapshot(ADDR_CYCLES, data, err);
          default: snapshot(ADDR_LATENCY, data, err);
        endcase
      end
    endtask

    // --------------------------------------------------------------------------
    // Status snapshots
    // --------------------------------------------------------------------------

    static task automatic test_status();
      int code, epoch, cycles, latency;
      longint last_cycles, last_start_edge, start_edge, reads, accept_edge;
      int last_latency, max_read_cycles, max_read_latency;
      realtime start_done, t_start;
      logic [31:0] data;
      bit err;

      read_case("status", 0);
      load_case_tables();
      write_columns(int'(case_meta[0]));
      accept_edge = clk_edge;
      start_slice(1'b1);
      start_done = $realtime;
      epoch = core_epoch;

      // a second START right after is refused
      command_start(code);

      chal_delay_min = 0;
      chal_delay_max = 40;
      fork
        serve_challenges(epoch);
      join_none

      // snapshots on every access while the rounds run
      last_cycles      = 0;
      last_latency     = 0;
      last_start_edge  = accept_edge;
      max_read_cycles  = 0;
      max_read_latency = 0;
      reads            = 0;
      while (!slice_done) begin
        case (reads % 4)
          0: begin
            start_edge = clk_edge;
            snapshot(ADDR_CYCLES, data, err);
            if (err) report_error("CYCLES snapshot ended with PSLVERR");
            if (!slice_done) begin
              if (longint'(data) < last_cycles) begin
                report_error($sformatf("CYCLES went back from %0d to %0d", last_cycles, data));
              end else if (longint'(data) - last_cycles > clk_edge - last_start_edge) begin
                report_error($sformatf("CYCLES rose by %0d within %0d clk cycles", longint'(data) - last_cycles,
                                       clk_edge - last_start_edge));
              end
              last_cycles     = longint'(data);
              last_start_edge = start_edge;
              if (data > max_read_cycles) max_read_cycles = data;
            end
          end
          1: begin
            snapshot(ADDR_LATENCY, data, err);
            if (err) report_error("LATENCY snapshot ended with PSLVERR");
            if (data < last_latency) begin
              report_error($sformatf("LATENCY went back from %0d to %0d", last_latency, data));
            end
            if (data > LATENCY_LIMIT) report_error($sformatf("LATENCY reads %0d", data));
            last_latency = data;
            if (data > max_read_latency) max_read_latency = data;
          end
          2: begin
            snapshot(ADDR_DROPPED, data, err);
            if (err || data != 0) report_error($sformatf("DROPPED reads %0d during the slice", data));
          end
          default: begin
            t_start = $realtime;
            apb_read(ADDR_STATUS, data, err);
            if (!slice_done && t_start > start_done + 4 * 2.0 * PCLK_HALF_NS && data[7:0] != 8'h7A) begin
              report_error($sformatf("STATUS reads 0x%03h during the slice, expected 0x07A", data));
            end
          end
        endcase
        reads++;
      end
      check_figures(cycles, latency);
      if (max_read_cycles > cycles) begin
        report_error($sformatf("a CYCLES snapshot read %0d, above the final %0d", max_read_cycles, cycles));
      end
      if (max_read_latency > latency) begin
        report_error($sformatf("a LATENCY snapshot read %0d, above the final %0d", max_read_latency, latency));
      end
      info($sformatf("%0d snapshots during the slice", reads));
      wait_pclk(4);
      check_idle_status(32'hFF, "after the slice");

      // register map
      read_expect(ADDR_ID, 32'hFFFF_00FF, 32'h5CE0_0001, "ID");
      apb_write(ADDR_COLUMNS, 32'hFFFF_FE05, err);
      model_columns = 5;
      read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 32'h0000_0005, "COLUMNS upper bits");
      apb_read(12'h024, data, err);
      if (!err) report_error("read of unlisted address 0x024 ended without PSLVERR");
      apb_write(12'hFFC, 32'h1, err);
      if (!err) report_error("write to unlisted address 0xFFC ended without PSLVERR");
      check_read_only(ADDR_ID);
      check_read_only(ADDR_LATENCY);
      check_read_only(ADDR_CYCLES);
      check_read_only(ADDR_DROPPED);
      check_read_only(ADDR_VERDICT);
      apb_write(ADDR_STATUS, 32'hFF, err);
      if (err) report_error("write of STATUS bits 7:0 ended with PSLVERR");
      check_idle_status(32'hFF, "STATUS after a write to bits 7:0");

      // refused loads change nothing
      command_load(STORE, 0, code);
      command_load(STORE, 1025, code);
      command_load(COLEQ, 257, code);
      command_load(ROWEQ, 129, code);
      command_load(PREFIX, 65, code);
      check_idle_status(32'hFF, "STATUS after refused loads");

      // commands while a load is active
      for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
      command_load(STORE, 1024, code);
      pk_stream(1024);
      pk_pause_at = 10;
      wait_stream(10, "store load");
      wait_clk(4);
      check_idle_status(32'hFF, "STATUS during a store load");
      command_load(COLEQ, 4, code);
      command_load(ROWEQ, 0, code);
      command_start(code);

      // a gap in pk_valid just before the last beat
      pk_pause_at = 1023;
      wait_stream(1023, "store load");
      wait_clk(3);
      pk_pause_at = -1;
      wait_stream(1024, "store load");
      finish_load(STORE, 1024);

      // column count against the prefix beats
      load_table(PREFIX, 16, 0);
      for (int i = 0; i < 3; i++) begin
        write_columns(i == 0 ? 65 : (i == 1 ? 0 : 257));
        command_start(code);
      end

      // decreasing end offset, START right after the last beat
      for (int n = 0; n < 64; n++) pk_beats[n] = {4{32'd30}};
      pk_beats[0] = {32'd30, 32'd15, 32'd20, 32'd10};
      write_columns(8);
      begin
        command_load(PREFIX, 64, code);
        pk_stream(64);
        wait_stream(64, "prefix load in error");
        apb_command(ADDR_START, 0, code);
        if (code == ACCEPTED) begin
          report_error("START right after a prefix load in error was accepted");
          finish_bench();
        end
        info($sformatf("START right after a prefix load in error: %s", verdict_name(code)));
        if (code != OFFSET_ERROR && code != NOT_VALID && code != LOAD_ACTIVE) begin
          report_error($sformatf("START right after a prefix load in error: verdict %s", verdict_name(code)));
        end
        check_flags(code, BIT_REFUSED, "START after a prefix load in error");
        finish_load(PREFIX, 64);
        apb_command(ADDR_START, 0, code);
        info($sformatf("START after a prefix load in error: %s", verdict_name(code)));
        if (code != OFFSET_ERROR && code != NOT_VALID) begin
          report_error($sformatf("START after a prefix load in error: verdict %s", verdict_name(code)));
        end
        check_flags(code, BIT_REFUSED, "START after a prefix load in error");
        check_idle_status(32'hFF, "STATUS after a prefix load in error");
        wait_clk(200);
        check_idle_status(32'hFF, "STATUS 200 cycles after the refused STARTs");
      end

      // refused STARTs leave the last slice's figures
      snapshot(ADDR_CYCLES, data, err);
      if (err || data != cycles) begin
        report_error($sformatf("CYCLES reads %0d after refused STARTs, %0d before", data, cycles));
      end
      snapshot(ADDR_LATENCY, data, err);
      if (err || data != latency) begin
        report_error($sformatf("LATENCY reads %0d after refused STARTs, %0d before", data, latency));
      end
    endtask

    static task automatic check_read_only(logic [11:0] addr);
      bit err;
      apb_write(addr, 32'hFFFF_FFFF, err);
      if (!err) report_error($sformatf("write to read-only 0x%03h ended without PSLVERR", addr));
    endtask

    // --------------------------------------------------------------------------
    // Early, same-cycle and duplicate challenges
    // --------------------------------------------------------------------------

    static task automatic let_beat_through(int beat);
      while (!(tr_out_valid && tro_index == beat)) tick();
      tr_out_ready_set = 1'b1;
      tick();
      while (tro_index == beat) tick();
      tr_out_ready_set = 1'b0;
    endtask

    static task automatic test_challenge();
      int code, epoch, cycles, latency, sent_extra;
      read_case("challenge", 0);
      load_case_tables();
      write_columns(int'(case_meta[0]));
      tro_mode = READY_MANUAL;
      tick();
      tr_out_ready_set = 1'b0;
      start_slice(1'b1);
      epoch = core_epoch;
      sent_extra = 0;
      for (int j = 0; j < ROUNDS; j++) begin
        // early, while the round evaluates
        repeat ($urandom_range(2, 1)) begin
          send_tr_in(random_beat());
          sent_extra++;
        end
        let_beat_through(2 * j);

        // g(2) held back, a challenge offered under it, then in its own cycle
        while (!(tr_out_valid && tro_index == 2 * j + 1)) tick();
        send_tr_in(random_beat());
        sent_extra++;
        if (j % 3 == 0) begin
          tr_out_ready_set = 1'b1;
          send_tr_in(random_beat());
          tr_out_ready_set = 1'b0;
          sent_extra++;
          if (tri_last_edge != g2_edge) report_error("bench: challenge not in the cycle of g(2)");
        end else begin
          let_beat_through(2 * j + 1);
        end

        // the real challenge, then a duplicate
        wait_clk($urandom_range(5, 0));
        send_tr_in(run_chal[j]);
        send_tr_in(run_chal[j]);
        sent_extra++;
      end
      tr_out_ready_set = 1'b1;
      wait_slice_end();
      if (exp_dropped != sent_extra) report_error($sformatf("bench: %0d extra beats sent, %0d seen dropped",
                                                            sent_extra, exp_dropped));
      check_figures(cycles, latency);
    endtask

  endclass

  // ==========================================================================
  // Pin mirrors
  // ==========================================================================

  initial forever begin @(rst_n_set); rst_n = rst_n_set; end
  initial forever begin @(presetn_set); presetn = presetn_set; end
  initial forever begin @(apb_psel_set); apb_psel = apb_psel_set; end
  initial forever begin @(apb_penable_set); apb_penable = apb_penable_set; end
  initial forever begin @(apb_pwrite_set); apb_pwrite = apb_pwrite_set; end
  initial forever begin @(apb_paddr_set); apb_paddr = apb_paddr_set; end
  initial forever begin @(apb_pwdata_set); apb_pwdata = apb_pwdata_set; end
  initial forever begin @(tr_in_valid_set); tr_in_valid = tr_in_valid_set; end
  initial forever begin @(tr_in_data_set); tr_in_data = tr_in_data_set; end
  initial forever begin @(tr_out_ready_set); tr_out_ready = tr_out_ready_set; end

  // ==========================================================================
  // Clocks and edge samples
  // ==========================================================================

  initial begin : core_clock
    real period;
    int  period_ps;
    if (!$value$plusargs("period_ns=%f", period)) period = 0.943;
    period_ps     = $rtoi(period * 1000.0 + 0.5);
    clk_period_ns = period_ps / 1000.0;
    clk_high_ns   = (period_ps / 2) / 1000.0;
    clk_low_ns    = (period_ps - period_ps / 2) / 1000.0;
    forever begin
      #(clk_low_ns);
      Bench::sample_core();
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  initial begin : apb_clock
    wait (pclk_offset_set);
    #(pclk_offset_ns);
    forever begin
      #(PCLK_HALF_NS);
      Bench::sample_apb();
      pclk = 1'b1;
      #(PCLK_HALF_NS);
      pclk = 1'b0;
    end
  end

  // ==========================================================================
  // Packed stream driver
  // ==========================================================================

  always @(posedge clk) begin : pk_driver
    bit moved;
    moved = s_pk_valid && s_pk_ready;
    #(CLK_DRIVE_NS);
    if (moved) pk_next++;
    if (pk_valid && !moved && !pk_abort) begin
      pk_valid = 1'b1;
    end else if (pk_abort || pk_next >= pk_total || pk_next == pk_pause_at) begin
      pk_valid = 1'b0;
    end else if (pk_gap_left > 0) begin
      pk_gap_left--;
      pk_valid = 1'b0;
    end else if (pk_gap_percent > 0 && $urandom_range(99, 0) < pk_gap_percent) begin
      pk_gap_left = $urandom_range(pk_gap_max, 1) - 1;
      pk_valid    = 1'b0;
    end else begin
      pk_valid = 1'b1;
      pk_data  = pk_beats[pk_next];
    end
  end

  // ==========================================================================
  // Transcript drivers
  // ==========================================================================

  always @(posedge clk) begin : tr_out_ready_driver
    #(CLK_DRIVE_NS);
    case (tro_mode)
      READY_ALWAYS: tr_out_ready = 1'b1;
      READY_LIGHT:  tr_out_ready = $urandom_range(99, 0) >= 20;
      READY_STRETCH: begin
        if (tro_stretch_left == 0) begin
          tro_stretch_low  = !tro_stretch_low;
          tro_stretch_left = tro_stretch_low ? $urandom_range(400, 1) : $urandom_range(30, 1);
        end
        tro_stretch_left--;
        tr_out_ready = !tro_stretch_low;
      end
      default: ;
    endcase
  end

  // ==========================================================================
  // Core-side monitor
  // ==========================================================================

  always @(posedge clk) begin : core_monitor
    bit quiet;
    bit settled;
    int beat;
    quiet   = Bench::core_quiet();
    settled = s_rst_n && core_high_count > 2;

    // core reset takes the slice, the load and the transcript away
    if (!s_rst_n && core_low_count == 1) begin
      slice_running  = 1'b0;
      round_waiting  = 1'b0;
      pk_allow_beats = 0;
      pk_lock_watch  = 1'b0;
      pk_ready_seen  = 1'b0;
    end
    if (!settled) exp_dropped = 0;

    if (quiet) begin
      if (s_pk_ready)   Bench::report_error("pk_ready high while the core is in reset");
      if (s_tri_ready)  Bench::report_error("tr_in_ready high while the core is in reset");
      if (s_tro_valid)  Bench::report_error("tr_out_valid high while the core is in reset");
    end
    if (s_rst_n && core_high_count >= 8 && !s_tri_ready) begin
      Bench::report_error("tr_in_ready low with the core out of reset");
    end

    // packed stream
    if (settled && s_pk_ready) begin
      if (pk_allow_beats <= 0) begin
        Bench::report_error($sformatf("pk_ready high with no load active (edge %0d)", clk_edge));
      end else if (Bench::lock_now()) begin
        if (r1_edge == 0) begin
          Bench::report_error("pk_ready high while the target is locked, before r1 was taken");
        end else begin
          Bench::report_error($sformatf("pk_ready high while the target is locked, %0d cycles after r1 was taken",
                                        clk_edge - r1_edge));
        end
      end
      if (pk_lock_watch && pk_first_ready == 0) pk_first_ready = clk_edge;
    end

    // store, column-eq and row-eq loads take a beat every cycle once started
    if (settled && pk_allow_beats > 0 && pk_load_target != PREFIX) begin
      if (pk_ready_seen && !s_pk_ready && !Bench::lock_now()) begin
        Bench::report_error($sformatf(
          "pk_ready low at edge %0d in a target %0d load after %0d of %0d beats (pk_valid %0d)",
          clk_edge, pk_load_target, pk_load_beats - pk_allow_beats, pk_load_beats, s_pk_valid));
      end
      if (s_pk_ready) pk_ready_seen = 1'b1;
    end
    if (s_pk_valid && s_pk_ready && settled) begin
      if (pk_allow_beats > 0) pk_allow_beats--;
    end
    if (p_pk_valid && !p_pk_ready && pk_allow_beats > 0 &&
        (!s_pk_valid || s_pk_data != p_pk_data)) begin
      Bench::report_error("bench: pk beat changed while it waited for pk_ready");
    end

    // transcript out, hold rule
    if (settled && p_tro_valid && !p_tro_ready) begin
      if (!s_tro_valid) begin
        Bench::report_error($sformatf("tr_out_valid withdrawn before beat %0d was taken", tro_index));
      end else if (s_tro_data != p_tro_data || s_tro_last != p_tro_last) begin
        Bench::report_error($sformatf("tr_out beat %0d changed while tr_out_ready was low: %032h -> %032h",
                                      tro_index, p_tro_data, s_tro_data));
      end
    end

    // transcript out, content and order
    if (settled && s_tro_valid) begin
      beat = tro_index;
      if (!slice_running) begin
        Bench::report_error($sformatf("tr_out_valid high with no slice running (data %032h)", s_tro_data));
      end else if (beat >= BEATS) begin
        Bench::report_error("tr_out beat past the 26th");
      end else if (chal_taken < beat / 2) begin
        Bench::report_error($sformatf("tr_out beat %0d presented before challenge r%0d was taken",
                                      beat, beat / 2));
      end else if (s_tro_last != (beat == BEATS - 1)) begin
        Bench::report_error($sformatf("tr_out_last is %0d on beat %0d", s_tro_last, beat));
      end
      if (slice_running && s_tro_ready && beat < BEATS) begin
        if (run_checked && s_tro_data !== run_expect[beat]) begin
          Bench::report_error($sformatf("%s beat %0d (%s): expected %032h, got %032h", run_label, beat,
                                        Bench::beat_name(beat), run_expect[beat], s_tro_data));
        end
        tro_index++;
        progress_edge = clk_edge;
        if (beat % 2 == 1 && beat < BEATS - 2) begin
          round_waiting = 1'b1;
          wait_round    = beat / 2;
          g2_edge       = clk_edge;
          g2_count++;
        end
        if (beat == BEATS - 1) begin
          slice_running = 1'b0;
          slice_done    = 1'b1;
          model_busy    = 1'b0;
        end
      end
    end

    // transcript in
    if (settled && s_tri_valid && s_tri_ready) begin
      tri_last_edge = clk_edge;
      if (round_waiting && clk_edge > g2_edge) begin
        round_waiting = 1'b0;
        chal_taken++;
        progress_edge = clk_edge;
        if (wait_round == 0) r1_edge = clk_edge;
        if (run_checked && s_tri_data !== run_chal[wait_round]) begin
          Bench::report_error($sformatf("bench: %032h sent while round %0d waited", s_tri_data, wait_round + 1));
        end
      end else begin
        exp_dropped++;
      end
    end
    if (p_tri_valid && !p_tri_ready && s_rst_n && (!s_tri_valid || s_tri_data != p_tri_data)) begin
      Bench::report_error("bench: tr_in beat changed while it waited for tr_in_ready");
    end

    if (slice_running && clk_edge - progress_edge > PROGRESS_LIMIT) begin
      Bench::report_error($sformatf("%s: no transcript progress for %0d cycles after beat %0d",
                                    run_label, PROGRESS_LIMIT, tro_index));
      Bench::finish_bench();
    end

    p_pk_valid  = s_pk_valid;
    p_pk_ready  = s_pk_ready;
    p_pk_data   = s_pk_data;
    p_tri_valid = s_tri_valid;
    p_tri_ready = s_tri_ready;
    p_tri_data  = s_tri_data;
    p_tro_valid = s_tro_valid;
    p_tro_ready = s_tro_ready;
    p_tro_data  = s_tro_data;
    p_tro_last  = s_tro_last;
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  always @(posedge pclk) begin : apb_monitor
    bit quiet;
    quiet = (!s_presetn && apb_low_count >= 4) ||
            (s_presetn && apb_high_count <= 2 && apb_last_low >= 4);
    if (quiet && s_pready) Bench::report_error("apb_pready high while the APB domain is in reset");
  end

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : watchdog
    real limit_us;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    case (name)
      "workload":   limit_us = 150;
      "shapes":     limit_us = 400;
      "short":      limit_us = 300;
      "random":     limit_us = 250;
      "values":     limit_us = 250;
      "stalls":     limit_us = 300;
      "loadlock":   limit_us = 250;
      "core_reset": limit_us = 400;
      "apb_reset":  limit_us = 150;
      "resets":     limit_us = 250;
      "status":     limit_us = 150;
      "challenge":  limit_us = 150;
      default:      limit_us = 100;
    endcase
    #(limit_us * 1000.0);
    Bench::report_error($sformatf("watchdog: test still running after %0.0f us", limit_us));
    Bench::finish_bench();
  end

  initial begin : main
    logic [31:0] data;
    bit err;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    // without a seed each test takes its own, so the clock phases differ
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      foreach (test_name[i]) seed = seed * 31 + int'(test_name[i]);
    end
    void'($urandom(seed));
    pclk_offset_ns  = $urandom_range(4999, 0) / 1000.0;
    pclk_offset_set = 1'b1;
    for (int t = 0; t < 4; t++) model_valid[t] = 1'b0;
    Bench::info($sformatf("test %s, seed %0d, pclk offset %0.3f ns", test_name, seed, pclk_offset_ns));

    // both resets, released in random order
    #(40.0 + $urandom_range(10000, 0) / 1000.0);
    if ($urandom_range(1, 0) == 1) begin
      presetn_set = 1'b1;
      #($urandom_range(10000, 0) / 1000.0);
      rst_n_set = 1'b1;
    end else begin
      rst_n_set = 1'b1;
      #($urandom_range(10000, 0) / 1000.0);
      presetn_set = 1'b1;
    end
    Bench::wait_core_ready();

    // reset values
    Bench::apb_read(ADDR_ID, data, err);
    if (err || data[31:16] != 16'h5CE0 || data[7:0] != 8'h01) begin
      Bench::report_error($sformatf("ID reads 0x%08h", data));
    end
    multipliers = int'(data[15:8]);
    if (multipliers < 3 || multipliers > 6) Bench::report_error($sformatf("ID gives %0d multipliers", multipliers));
    Bench::read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 0, "COLUMNS after reset");
    Bench::read_expect(ADDR_STATUS,  32'hFFFF_FFFF, 0, "STATUS after reset");
    Bench::read_expect(ADDR_VERDICT, 32'hFFFF_FFFF, 0, "VERDICT after reset");
    Bench::read_expect(ADDR_LATENCY, 32'hFFFF_FFFF, 0, "LATENCY after reset");
    Bench::read_expect(ADDR_CYCLES,  32'hFFFF_FFFF, 0, "CYCLES after reset");
    Bench::read_expect(ADDR_DROPPED, 32'hFFFF_FFFF, 0, "DROPPED after reset");
    tro_mode = READY_ALWAYS;

    case (test_name)
      "workload":   Bench::test_workload();
      "shapes":     Bench::test_cases("shapes");
      "short":      Bench::test_cases("short");
      "random":     Bench::test_random();
      "values":     Bench::test_values();
      "stalls":     Bench::test_stalls();
      "loadlock":   Bench::test_loadlock();
      "core_reset": Bench::test_core_reset();
      "apb_reset":  Bench::test_apb_reset();
      "resets":     Bench::test_resets();
      "status":     Bench::test_status();
      "challenge":  Bench::test_challenge();
      default:      Bench::report_error($sformatf("unknown test %s", test_name));
    endcase
    Bench::wait_clk(20);
    Bench::finish_bench();
  end

endmodule
