--- a/tb/models/fakeram_256x128.sv
+++ b/tb/models/fakeram_256x128.sv
@@ -2,6 +2,30 @@
 // fakeram_256x128.sv  Behavioral model of the 256x128 macro
 // ----------------------------------------------------------------------------
 
+// ============================================================================
+// Read counts for the testbench
+// ============================================================================
+
+// The macros count their own reads, so the testbench can time them without
+// a path into the design, in RTL and in netlists alike.
+package sce_read_probe;
+
+  int unsigned store_reads  = 0;
+  int unsigned buffer_reads = 0;
+
+  function automatic bit contains(string text, string part);
+    for (int i = 0; i + part.len() <= text.len(); i++) begin
+      if (text.substr(i, i + part.len() - 1) == part) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+endpackage
+
+// ============================================================================
+// Macro
+// ============================================================================
+
 module fakeram_256x128 (
   input  logic           clk,
   input  logic           ce_in,
@@ -25,4 +49,25 @@
     end
   end
 
+  // read counts, by the instance's place in the design
+  bit store_macro;
+  bit buffer_macro;
+
+  // A netlist keeps the hierarchy in escaped instance names, such as
+  // \u_entry_store.u_bank0.u_macro , so the path is searched as text.
+  initial begin
+    string path;
+    path         = $sformatf("%m");
+    store_macro  = sce_read_probe::contains(path, "u_entry_store");
+    buffer_macro = sce_read_probe::contains(path, "u_value_buffer") ||
+                   sce_read_probe::contains(path, "u_weight_buffer");
+  end
+
+  always @(posedge clk) begin
+    if (ce_in && !we_in) begin
+      if (store_macro)  sce_read_probe::store_reads++;
+      if (buffer_macro) sce_read_probe::buffer_reads++;
+    end
+  end
+
 endmodule
--- a/tb/moguer_sce_tb.sv
+++ b/tb/moguer_sce_tb.sv
@@ -22,6 +22,10 @@
 
   localparam logic [11:0] SNAPSHOT_ADDRESSES [3] = '{ADDR_LATENCY, ADDR_CYCLES, ADDR_DROPPED};
 
+  // ID with the multiplier count masked out
+  localparam logic [31:0] ID_VALUE = 32'h5CE0_0002;
+  localparam logic [31:0] ID_MASK  = 32'hFFFF_00FF;
+
   localparam int ACCEPTED     = 0;
   localparam int BUSY         = 1;
   localparam int LOAD_ACTIVE  = 2;
@@ -172,6 +176,9 @@
   logic         s_tro_ready     = 1'b0;
   logic         s_tro_last      = 1'b0;
   logic [127:0] s_tro_data      = '0;
+  int           s_tro_beat      = 0;
+  int unsigned  s_store_reads   = 0;
+  int unsigned  s_buffer_reads  = 0;
   int           core_low_count  = 0;
   int           core_high_count = 0;
   int           core_last_low   = 0;
@@ -195,6 +202,8 @@
   logic         p_tro_ready     = 1'b0;
   logic         p_tro_last      = 1'b0;
   logic [127:0] p_tro_data      = '0;
+  int unsigned  p_store_reads   = 0;
+  int unsigned  p_buffer_reads  = 0;
 
   // ==========================================================================
   // Case data
@@ -287,6 +296,17 @@
   int     pk_load_beats  = 0;
   bit     pk_ready_seen  = 1'b0;
 
+  // evaluation latency, measured at the memories and tr_out
+  int     round_latency [0:11];
+  int     measured_latency   = 0;
+  int     setup_latency      = 0;
+  longint latency_from_edge  = 0;
+  longint stall_cycles       = 0;
+  longint store_read_edge    = 0;
+  longint store_read_stalls  = 0;
+  longint buffer_read_edge   = 0;
+  longint buffer_read_stalls = 0;
+
   // APB master
   bit      apb_busy    = 1'b0;
   realtime apb_done_at = -1.0;
@@ -346,6 +366,12 @@
       s_tro_ready = tr_out_ready;
       s_tro_data  = tr_out_data;
       s_tro_last  = tr_out_last;
+      s_tro_beat  = tro_index;
+
+      // reads counted by the macro models, up to the last edge
+      s_store_reads  = sce_read_probe::store_reads;
+      s_buffer_reads = sce_read_probe::buffer_reads;
+
       if (rst_n) begin
         core_high_count++;
         if (core_high_count == 1) core_last_low = core_low_count;
@@ -530,6 +556,84 @@
     endfunction
 
     // --------------------------------------------------------------------------
+    // Evaluation latency
+    // --------------------------------------------------------------------------
+
+    static function automatic void latency_clear();
+      for (int j = 0; j < ROUNDS; j++) round_latency[j] = -1;
+      measured_latency  = 0;
+      latency_from_edge = clk_edge;
+    endfunction
+
+    // Called at the drive point after each clk edge. A read count that has
+    // changed since the last sample gives a read at the edge before this one.
+    // The stall cycles are those after the read and before g(2) appears,
+    // since back-pressure in the cycle that shows g(2) cannot have delayed it.
+    static task automatic latency_sample();
+      if (s_store_reads != p_store_reads) begin
+        store_read_edge   = clk_edge - 1;
+        store_read_stalls = stall_cycles;
+      end
+      if (s_buffer_reads != p_buffer_reads) begin
+        buffer_read_edge   = clk_edge - 1;
+        buffer_read_stalls = stall_cycles;
+      end
+      p_store_reads  = s_store_reads;
+      p_buffer_reads = s_buffer_reads;
+      if (!s_rst_n) begin
+        latency_clear();
+        return;
+      end
+      if (slice_running && s_tro_valid && s_tro_beat % 2 == 1 && s_tro_beat < BEATS - 2) begin
+        latency_round_end(s_tro_beat / 2);
+      end
+      if (s_tro_valid && !s_tro_ready) stall_cycles++;
+    endtask
+
+    static task automatic latency_round_end(int round);
+      longint read_edge, read_stalls;
+      int latency;
+      if (round_latency[round] >= 0) return;
+
+      // round 1 ends its reads in the store, later rounds in the buffers
+      read_edge   = round == 0 ? store_read_edge : buffer_read_edge;
+      read_stalls = round == 0 ? store_read_stalls : buffer_read_stalls;
+      if (read_edge <= latency_from_edge) begin
+        if (round == 0) report_error("g(2) of round 1 presented with no store read seen in the slice");
+        else report_error($sformatf("g(2) of round %0d presented with no buffer read seen in the round", round + 1));
+        read_edge   = clk_edge;
+        read_stalls = stall_cycles;
+      end
+      latency = int'(clk_edge - read_edge - (stall_cycles - read_stalls));
+      round_latency[round] = latency;
+      latency_from_edge    = clk_edge;
+      if (latency > measured_latency) measured_latency = latency;
+    endtask
+
+    // The register belongs to one core cycle of the transfer, so it must match
+    // the measurement as it stood at the setup or at the end.
+    static task automatic check_latency_read(logic [31:0] data);
+      if (data == setup_latency || data == measured_latency) return;
+      if (setup_latency == measured_latency) begin
+        report_error($sformatf("LATENCY reads %0d, the bench measured %0d", data, measured_latency));
+      end else begin
+        report_error($sformatf("LATENCY reads %0d, the bench measured %0d, then %0d during the read", data,
+                               setup_latency, measured_latency));
+      end
+    endtask
+
+    static function automatic string latency_summary();
+      int low, high;
+      low  = round_latency[1];
+      high = round_latency[1];
+      for (int j = 2; j < ROUNDS; j++) begin
+        if (round_latency[j] < low) low = round_latency[j];
+        if (round_latency[j] > high) high = round_latency[j];
+      end
+      return $sformatf("round 1 %0d, rounds 2 to 12 %0d to %0d", round_latency[0], low, high);
+    endfunction
+
+    // --------------------------------------------------------------------------
     // APB master
     // --------------------------------------------------------------------------
 
@@ -554,6 +658,7 @@
       apb_paddr_set = addr;
       apb_pwdata_set = write ? wdata : $urandom;
       apb_setups++;
+      setup_latency = measured_latency;
       // the domain may still be held by its synchronizer just after a reset
       apb_fresh = apb_high_count < 4;
       rdata   = '0;
@@ -607,6 +712,7 @@
       if (plain_register(addr) && waits != 0 && !apb_fresh) begin
         report_error($sformatf("read of 0x%03h took %0d wait cycles, a plain register takes none", addr, waits));
       end
+      if (addr == ADDR_LATENCY && !err) check_latency_read(data);
     endtask
 
     static task automatic apb_write(input logic [11:0] addr, input logic [31:0] data, output bit err);
@@ -682,6 +788,10 @@
         code = APB_ABORTED;
         return;
       end
+
+      // An accepted START has cleared LATENCY by the end of its transfer, and
+      // a background read may come before VERDICT.
+      if (addr == ADDR_START && !err) latency_clear();
       apb_read(ADDR_VERDICT, verdict, verr);
       if (apb_aborted) begin
         code = APB_ABORTED;
@@ -872,7 +982,14 @@
       else if (latency > LATENCY_LIMIT) begin
         report_error($sformatf("%s: LATENCY %0d, above %0d", run_label, latency, LATENCY_LIMIT));
       end
-      if (latency > run_max_latency) run_max_latency = latency;
+      for (int j = 0; j < ROUNDS; j++) begin
+        if (round_latency[j] < 0) report_error($sformatf("%s: no latency measured in round %0d", run_label, j + 1));
+      end
+      if (measured_latency > LATENCY_LIMIT) begin
+        report_error($sformatf("%s: measured latency %0d, above %0d", run_label, measured_latency, LATENCY_LIMIT));
+      end
+      if (measured_latency > run_max_latency) run_max_latency = measured_latency;
+      info($sformatf("%s: measured latency %s", run_label, latency_summary()));
       snapshot(ADDR_DROPPED, data, err);
       if (err) report_error("DROPPED snapshot ended with PSLVERR");
       else if (data != exp_dropped) begin
@@ -1006,7 +1123,7 @@
         endcase
         apb_read(addr, data, err);
         if (err) report_error($sformatf("background read of 0x%03h ended with PSLVERR", addr));
-        if (addr == ADDR_ID && data[31:16] != 16'h5CE0) report_error($sformatf("ID reads 0x%08h", data));
+        if (addr == ADDR_ID && (data & ID_MASK) != ID_VALUE) report_error($sformatf("ID reads 0x%08h", data));
         if (addr == ADDR_COLUMNS && data != model_columns) begin
           report_error($sformatf("COLUMNS reads %0d, written %0d", data, model_columns));
         end
@@ -1526,6 +1643,95 @@
     endtask
 
     // --------------------------------------------------------------------------
+    // STATUS in the first access after an APB reset alone
+    // --------------------------------------------------------------------------
+
+    // The core runs on, so STATUS must give its state from the first access,
+    // whatever the wait cycles.
+    static task automatic first_status_after_apb_reset(string what);
+      while (apb_busy) @(posedge pclk);
+      apb_reset_pulse(RESET_MIN_NS);
+      check_idle_status(32'hFFFF_FFFF, {"first STATUS after an APB reset ", what});
+      if (!apb_fresh) report_error($sformatf("bench: STATUS read %s came late after the APB reset", what));
+    endtask
+
+    static task automatic test_apb_reset_slice();
+      int epoch, cycles, latency;
+
+      read_case("workload", 0);
+      load_case_tables();
+      write_columns(int'(case_meta[0]));
+      start_slice(1'b1);
+      epoch = core_epoch;
+      fork
+        serve_challenges(epoch);
+      join_none
+
+      // round 1 evaluates
+      for (int k = 0; k < 4; k++) begin
+        wait_clk($urandom_range(2000, 200));
+        first_status_after_apb_reset($sformatf("in round 1 (%0d)", k));
+      end
+
+      // round 1 folds, then later rounds
+      for (int round = 1; round <= 8; round *= 2) begin
+        wait (g2_count >= round);
+        wait_clk($urandom_range(40, 0));
+        first_status_after_apb_reset($sformatf("after g(2) of round %0d", round));
+      end
+
+      wait_slice_end();
+      check_figures(cycles, latency);
+      first_status_after_apb_reset("after the slice");
+    endtask
+
+    static task automatic test_apb_reset_load();
+      int code, epoch, cycles, latency, count, pause;
+
+      // each target in turn, the earlier ones valid
+      read_case("workload", 0);
+      for (int target = 0; target < 4; target++) begin
+        count = max_beats(target);
+        for (int n = 0; n < count; n++) pk_beats[n] = case_beat(target, n);
+        command_load(target, count, code);
+        pk_stream(count);
+        if (target == STORE) begin
+          // reset while the beats stream in
+          wait_stream($urandom_range(400, 50), "store load");
+          first_status_after_apb_reset("while the store streams in");
+        end else begin
+          pause = $urandom_range(count - 1, 1);
+          pk_pause_at = pause;
+          wait_stream(pause, $sformatf("target %0d load", target));
+          wait_clk($urandom_range(20, 0));
+          first_status_after_apb_reset($sformatf("with a target %0d load paused at beat %0d", target, pause));
+          pk_pause_at = -1;
+        end
+        wait_stream(count, $sformatf("target %0d load", target));
+        finish_load(target, count);
+      end
+
+      // a store load waiting on the lock of round 1
+      write_columns(int'(case_meta[0]));
+      start_slice(1'b1);
+      epoch = core_epoch;
+      for (int n = 0; n < 1024; n++) pk_beats[n] = case_store[n];
+      pk_stream(1024);
+      wait_clk(2);
+      command_load(STORE, 1024, code);
+      if (!pk_lock_watch) report_error("bench: store load not seen as locked");
+      wait_clk($urandom_range(500, 20));
+      first_status_after_apb_reset("with a store load waiting on the lock");
+      fork
+        serve_challenges(epoch);
+      join_none
+      wait_stream(1024, "locked store load");
+      finish_load(STORE, 1024);
+      wait_slice_end();
+      check_figures(cycles, latency);
+    endtask
+
+    // --------------------------------------------------------------------------
     // Random traffic for the reset run
     // --------------------------------------------------------------------------
 
@@ -1537,7 +1743,7 @@
         case ($urandom_range(7, 0))
           0, 1: begin
             case ($urandom_range(3, 0))
-              0: read_expect(ADDR_ID, 32'hFFFF_00FF, 32'h5CE0_0001, "ID");
+              0: read_expect(ADDR_ID, ID_MASK, ID_VALUE, "ID");
               1: read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, model_columns, "COLUMNS");
               2: snapshot(ADDR_CYCLES, data, err);
               default: begin
@@ -1788,7 +1994,7 @@
       check_idle_status(32'hFF, "after the slice");
 
       // register map
-      read_expect(ADDR_ID, 32'hFFFF_00FF, 32'h5CE0_0001, "ID");
+      read_expect(ADDR_ID, ID_MASK, ID_VALUE, "ID");
       apb_write(ADDR_COLUMNS, 32'hFFFF_FE05, err);
       model_columns = 5;
       read_expect(ADDR_COLUMNS, 32'hFFFF_FFFF, 32'h0000_0005, "COLUMNS upper bits");
@@ -2184,6 +2390,11 @@
     p_tro_last  = s_tro_last;
   end
 
+  always @(posedge clk) begin : latency_monitor
+    #(CLK_DRIVE_NS);
+    Bench::latency_sample();
+  end
+
   // ==========================================================================
   // APB master
   // ==========================================================================
@@ -2212,10 +2423,12 @@
       "stalls":     limit_us = 300;
       "loadlock":   limit_us = 250;
       "core_reset": limit_us = 400;
-      "apb_reset":  limit_us = 150;
+      "apb_reset":  limit_us = 300;
       "resets":     limit_us = 250;
       "status":     limit_us = 150;
       "challenge":  limit_us = 150;
+      "apb_slice":  limit_us = 150;
+      "apb_load":   limit_us = 150;
       default:      limit_us = 100;
     endcase
     #(limit_us * 1000.0);
@@ -2236,6 +2449,7 @@
     pclk_offset_ns  = $urandom_range(4999, 0) / 1000.0;
     pclk_offset_set = 1'b1;
     for (int t = 0; t < 4; t++) model_valid[t] = 1'b0;
+    Bench::latency_clear();
     Bench::info($sformatf("test %s, seed %0d, pclk offset %0.3f ns", test_name, seed, pclk_offset_ns));
 
     // both resets, released in random order
@@ -2253,7 +2467,7 @@
 
     // reset values
     Bench::apb_read(ADDR_ID, data, err);
-    if (err || data[31:16] != 16'h5CE0 || data[7:0] != 8'h01) begin
+    if (err || (data & ID_MASK) != ID_VALUE) begin
       Bench::report_error($sformatf("ID reads 0x%08h", data));
     end
     multipliers = int'(data[15:8]);
@@ -2275,10 +2489,18 @@
       "stalls":     Bench::test_stalls();
       "loadlock":   Bench::test_loadlock();
       "core_reset": Bench::test_core_reset();
-      "apb_reset":  Bench::test_apb_reset();
+      "apb_reset":  begin
+        Bench::test_apb_reset();
+
+        // APB reset alone in a slice and in loads
+        Bench::test_apb_reset_slice();
+        Bench::test_apb_reset_load();
+      end
       "resets":     Bench::test_resets();
       "status":     Bench::test_status();
       "challenge":  Bench::test_challenge();
+      "apb_slice":  Bench::test_apb_reset_slice();
+      "apb_load":   Bench::test_apb_reset_load();
       default:      Bench::report_error($sformatf("unknown test %s", test_name));
     endcase
     Bench::wait_clk(20);
