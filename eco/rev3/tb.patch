--- a/tb/moguer_sce_tb.sv
+++ b/tb/moguer_sce_tb.sv
@@ -22,8 +22,11 @@
 
   localparam logic [11:0] SNAPSHOT_ADDRESSES [3] = '{ADDR_LATENCY, ADDR_CYCLES, ADDR_DROPPED};
 
+  // two column-eq beats
+  localparam logic [31:0] FIRST_LOAD = 32'h0002_0001;
+
   // ID with the multiplier count masked out
-  localparam logic [31:0] ID_VALUE = 32'h5CE0_0002;
+  localparam logic [31:0] ID_VALUE = 32'h5CE0_0003;
   localparam logic [31:0] ID_MASK  = 32'hFFFF_00FF;
 
   localparam int ACCEPTED     = 0;
@@ -313,6 +316,8 @@
   int      apb_setups  = 0;
   bit      apb_aborted = 1'b0;
   bit      apb_fresh   = 1'b0;
+  realtime apb_setup_edge_at = -1.0;
+  realtime apb_response_at   = -1.0;
 
   // ==========================================================================
   // Bench operations
@@ -638,17 +643,20 @@
     // --------------------------------------------------------------------------
 
     // One APB3 transfer: setup, then access cycles until apb_pready. The host
-    // gives up the transfer when the APB domain is reset under it.
+    // gives up the transfer when the APB domain is reset under it. With
+    // at_once the setup is driven at the caller's time, which must lie
+    // between pclk edges, so that the next edge samples it.
     static task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                                        output logic [31:0] rdata, output bit err, output bit aborted,
-                                       output int waits);
+                                       output int waits, input bit at_once = 1'b0);
+      if (at_once && (apb_busy || !presetn)) report_error("bench: APB setup at once while the master is not free");
       while (apb_busy) @(posedge pclk);
       apb_busy = 1'b1;
-      if (!presetn) begin
+      if (!at_once && !presetn) begin
         wait (presetn);
         @(posedge pclk);
         #(PCLK_DRIVE_NS);
-      end else if ($realtime != apb_done_at) begin
+      end else if (!at_once && $realtime != apb_done_at) begin
         @(posedge pclk);
         #(PCLK_DRIVE_NS);
       end
@@ -666,6 +674,8 @@
       aborted = 1'b0;
       waits   = 0;
       @(posedge pclk);
+      apb_setup_edge_at = $realtime;
+      apb_response_at   = -1.0;
       if (!s_presetn) begin
         aborted = 1'b1;
       end else begin
@@ -680,6 +690,7 @@
           if (s_pready) begin
             rdata = s_prdata;
             err   = s_pslverr;
+            apb_response_at = $realtime;
             break;
           end
           waits++;
@@ -701,10 +712,11 @@
       return addr == ADDR_ID || addr == ADDR_COLUMNS || addr == ADDR_STATUS || addr == ADDR_VERDICT;
     endfunction
 
-    static task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err);
+    static task automatic apb_read(input logic [11:0] addr, output logic [31:0] data, output bit err,
+                                   input bit at_once = 1'b0);
       bit aborted;
       int waits;
-      apb_transfer(1'b0, addr, '0, data, err, aborted, waits);
+      apb_transfer(1'b0, addr, '0, data, err, aborted, waits, at_once);
       if (aborted) begin
         err = 1'b1;
         return;
@@ -1280,7 +1292,7 @@
     static task automatic test_core_reset();
       int code, epoch, cycles, latency, handshake_clk, cycles_again, latency_again;
       string outcomes;
-      realtime t0;
+      realtime t0, rise_at;
       logic [31:0] data, held_cycles;
       bit err;
 
@@ -1472,15 +1484,19 @@
       #(RESET_MIN_NS);
       pk_stream(4);
       rst_n_set = 1'b1;
+      rise_at = $realtime;
       fork
         begin
           tick();
           send_tr_in(random_beat());
         end
         begin
-          apb_read(ADDR_CYCLES, data, err);
+          apb_read(ADDR_CYCLES, data, err, 1'b1);
+          check_first_setup(rise_at, "CYCLES snapshot in the first cycle after the core reset");
+          info($sformatf("snapshot in the first cycle after the core reset: %s, PSLVERR %0d", setup_times(rise_at),
+                         err));
+          if (err) report_error("CYCLES snapshot in the first cycle after the core reset ended with PSLVERR");
           if (data != 0) report_error($sformatf("CYCLES reads %0d right after the core reset", data));
-          info($sformatf("snapshot in the first cycle after the core reset: PSLVERR %0d", err));
         end
       join
       wait_core_ready();
@@ -1525,6 +1541,254 @@
       check_flags(code, BIT_ABORTED, what);
     endtask
 
+    // --------------------------------------------------------------------------
+    // Accesses at the end of a core reset
+    // --------------------------------------------------------------------------
+
+    static function automatic string setup_times(realtime rise_at);
+      return $sformatf("rst_n rose at %0.3f ns, setup sampled at %0.3f ns, apb_pready at %0.3f ns", rise_at,
+                       apb_setup_edge_at, apb_response_at);
+    endfunction
+
+    static task automatic check_first_setup(realtime rise_at, string what, int cycle = 1);
+      if (apb_setup_edge_at <= rise_at + (cycle - 1) * 2.0 * PCLK_HALF_NS ||
+          apb_setup_edge_at > rise_at + cycle * 2.0 * PCLK_HALF_NS) begin
+        report_error($sformatf("bench: %s: setup not sampled by the %s pclk edge after the rise (%s)", what,
+                               cycle == 1 ? "first" : "second", setup_times(rise_at)));
+      end
+    endtask
+
+    // 0 LOAD, 1 START, 2 to 4 the snapshots
+    static function automatic string access_name(int kind);
+      case (kind)
+        0:       return "LOAD";
+        1:       return "START";
+        2:       return "LATENCY";
+        3:       return "CYCLES";
+        default: return "DROPPED";
+      endcase
+    endfunction
+
+    static function automatic logic [11:0] access_address(int kind);
+      if (kind == 0) return ADDR_LOAD;
+      if (kind == 1) return ADDR_START;
+      return SNAPSHOT_ADDRESSES[kind - 2];
+    endfunction
+
+    static task automatic check_command_flags(bit refused, string what);
+      logic [31:0] status;
+      bit err;
+      apb_read(ADDR_STATUS, status, err);
+      if (err) report_error({what, ": STATUS read ended with PSLVERR"});
+      if (status[BIT_REFUSED] != refused || status[BIT_ABORTED]) begin
+        report_error($sformatf("%s: STATUS.REFUSED %0d and ABORTED %0d, expected %0d and 0", what,
+                               status[BIT_REFUSED], status[BIT_ABORTED], refused));
+      end
+      apb_write(ADDR_STATUS, 32'h300, err);
+      if (err) report_error({what, ": write of 1s to STATUS[9:8] ended with PSLVERR"});
+    endtask
+
+    // The core reset is pulsed for the minimum time and rises lead_ns before
+    // a pclk edge. In cycle 1 the access is set up at the rise, so that this
+    // edge is the one that samples its setup. In cycle 2 it is set up just
+    // after this edge and sampled by the next one.
+    static task automatic first_access(int kind, real lead_ns, int cycle = 1);
+      logic [31:0] rdata, verdict, verdict_before;
+      realtime rise_at;
+      bit err, aborted, verr;
+      int waits, want;
+      string what;
+
+      what = $sformatf("%s with rst_n rising %0.1f ns before the pclk edge", access_name(kind), lead_ns);
+      if (cycle == 2) what = {what, ", set up in the second cycle"};
+      apb_read(ADDR_VERDICT, verdict_before, verr);
+      if (verr) report_error({what, ": VERDICT read before the reset ended with PSLVERR"});
+
+      @(posedge pclk);
+      #(2.0 * PCLK_HALF_NS - lead_ns);
+      core_reset_pulse(RESET_MIN_NS);
+      rise_at = $realtime;
+      if (cycle == 2) begin
+        @(posedge pclk);
+        #(PCLK_DRIVE_NS);
+      end
+      want    = ACCEPTED;
+      if (kind == 0) begin
+        want           = predict_load(COLEQ, 2);
+        pk_allow_beats = 2;
+        pk_lock_watch  = 1'b0;
+        pk_first_ready = 0;
+        pk_load_target = COLEQ;
+        pk_load_beats  = 2;
+        pk_ready_seen  = 1'b0;
+      end else if (kind == 1) begin
+        want = predict_start();
+      end
+      apb_transfer(kind < 2, access_address(kind), kind == 0 ? FIRST_LOAD : $urandom, rdata, err, aborted, waits,
+                   1'b1);
+      check_first_setup(rise_at, what, cycle);
+      info($sformatf("%s: %s, %0d wait cycles, PSLVERR %0d, data 0x%08h", what, setup_times(rise_at), waits, err,
+                     rdata));
+      if (aborted) begin
+        report_error({what, ": transfer lost to an APB reset"});
+        return;
+      end
+
+      // verdict, PSLVERR and data
+      apb_read(ADDR_VERDICT, verdict, verr);
+      if (verr) report_error({what, ": VERDICT read ended with PSLVERR"});
+      if (kind < 2) begin
+        if (verdict != want) begin
+          report_error($sformatf("%s: VERDICT reads 0x%08h (%s), expected %s", what, verdict,
+                                 verdict_name(int'(verdict[2:0])), verdict_name(want)));
+        end
+        if (err != (want != ACCEPTED)) begin
+          report_error($sformatf("%s: ended with PSLVERR %0d, expected %0d for %s", what, err, want != ACCEPTED,
+                                 verdict_name(want)));
+        end
+      end else begin
+        if (err) report_error({what, ": snapshot ended with PSLVERR"});
+        if (rdata != 0) report_error($sformatf("%s: snapshot reads 0x%08h after the core reset", what, rdata));
+        if (verdict != verdict_before) begin
+          report_error($sformatf("%s: VERDICT went from 0x%08h to 0x%08h on a snapshot read", what, verdict_before,
+                                 verdict));
+        end
+      end
+      check_command_flags(kind < 2 && want != ACCEPTED, what);
+
+      // the accepted load takes its two beats and no more
+      if (kind == 0 && verdict == ACCEPTED && !err) begin
+        model_load_active   = 1'b1;
+        model_valid[COLEQ]  = 1'b0;
+        for (int n = 0; n < 4; n++) pk_beats[n] = random_beat();
+        pk_stream(4);
+        wait_stream(2, what);
+        wait_clk(40);
+        if (pk_next != 2) report_error($sformatf("%s: the load took %0d beats, commanded 2", what, pk_next));
+        pk_stop();
+        finish_load(COLEQ, 2);
+      end else begin
+        pk_allow_beats = 0;
+      end
+      wait_pclk(4);
+      check_idle_status(32'h3FF, {what, ": STATUS"});
+    endtask
+
+    // A command whose setup is sampled by the given pclk edge of a core reset
+    // of the minimum width. Up to the fourth edge the setup comes more than
+    // two pclk periods before the rise, so it must be refused. Later the APB
+    // side may still hold it until its copy of the reset clears and then let
+    // the core decide it, so either outcome passes if it is a whole one.
+    static task automatic command_in_reset(int kind, int edge_index);
+      logic [31:0] rdata, verdict;
+      realtime fall_at;
+      real lead_ns;
+      bit err, aborted, verr, may_serve, served;
+      int waits, served_code;
+      string what, outcome;
+
+      what = $sformatf("%s set up at pclk edge %0d of a core reset", access_name(kind), edge_index);
+      @(posedge pclk);
+      #(PCLK_DRIVE_NS);
+      fall_at = $realtime;
+      fork
+        core_reset_pulse(RESET_MIN_NS);
+        begin
+          #((edge_index - 1) * 2.0 * PCLK_HALF_NS);
+          served_code = kind == 0 ? predict_load(COLEQ, 2) : predict_start();
+          if (kind == 0) begin
+            pk_allow_beats = 2;
+            pk_lock_watch  = 1'b0;
+            pk_load_target = COLEQ;
+            pk_load_beats  = 2;
+            pk_ready_seen  = 1'b0;
+          end
+          apb_transfer(1'b1, access_address(kind), kind == 0 ? FIRST_LOAD : $urandom, rdata, err, aborted, waits,
+                       1'b1);
+        end
+      join
+      info($sformatf("%s: rst_n fell at %0.3f ns, setup sampled at %0.3f ns, apb_pready at %0.3f ns, PSLVERR %0d",
+                     what, fall_at, apb_setup_edge_at, apb_response_at, err));
+      if (apb_setup_edge_at <= fall_at + (edge_index - 1) * 2.0 * PCLK_HALF_NS ||
+          apb_setup_edge_at >= fall_at + RESET_MIN_NS) begin
+        report_error({"bench: ", what, ": setup not sampled by that edge inside the reset"});
+      end
+
+      // refused, or served as by a core out of reset
+      lead_ns   = fall_at + RESET_MIN_NS - apb_setup_edge_at;
+      may_serve = lead_ns <= 2.0 * 2.0 * PCLK_HALF_NS;
+      apb_read(ADDR_VERDICT, verdict, verr);
+      served = may_serve && !verr && verdict == served_code;
+      if (served) outcome = "served";
+      else if (!verr && verdict == CORE_RESET) outcome = "refused";
+      else outcome = "neither served nor refused";
+      info($sformatf("%s: setup %0.1f ns before the rise, %s, VERDICT %s, PSLVERR %0d%s", what, lead_ns, outcome,
+                     verdict_name(int'(verdict[2:0])), err,
+                     may_serve ? $sformatf(" (CORE_RESET or %s allowed)", verdict_name(served_code)) : ""));
+      if (served) begin
+        if (err != (served_code != ACCEPTED)) begin
+          report_error($sformatf("%s: served with %s, yet ended with PSLVERR %0d", what, verdict_name(served_code),
+                                 err));
+        end
+        check_command_flags(served_code != ACCEPTED, what);
+      end else begin
+        if (!err) report_error({what, ": ended without PSLVERR"});
+        if (verr || verdict != CORE_RESET) begin
+          report_error($sformatf("%s: VERDICT reads 0x%08h (%s), expected CORE_RESET%s", what, verdict,
+                                 verdict_name(int'(verdict[2:0])),
+                                 may_serve ? {" or ", verdict_name(served_code)} : ""));
+        end
+        check_command_flags(1'b1, what);
+      end
+
+      // an accepted load takes its two beats and no more, also one taken
+      // against the rules, so that the run goes on
+      if (kind == 0 && verdict == ACCEPTED) begin
+        model_load_active  = 1'b1;
+        model_valid[COLEQ] = 1'b0;
+        for (int n = 0; n < 4; n++) pk_beats[n] = random_beat();
+        pk_stream(4);
+        wait_stream(2, what);
+        wait_clk(40);
+        if (pk_next != 2) report_error($sformatf("%s: the load took %0d beats, commanded 2", what, pk_next));
+        pk_stop();
+        finish_load(COLEQ, 2);
+      end else begin
+        pk_allow_beats = 0;
+      end
+      wait_core_ready();
+
+      // a refused load takes no beats
+      if (kind == 0 && verdict != ACCEPTED) begin
+        for (int n = 0; n < 2; n++) pk_beats[n] = random_beat();
+        pk_stream(2);
+        wait_clk(40);
+        if (pk_next != 0) report_error($sformatf("%s: refused, yet %0d beats were taken", what, pk_next));
+        pk_stop();
+      end
+      check_idle_status(32'h3FF, {what, ": STATUS after the reset"});
+    endtask
+
+    static task automatic test_first_access();
+      real leads [11] = '{0.1, 0.5, 1.0, 1.5, 2.0, 2.5, 3.0, 3.5, 4.0, 4.5, 4.9};
+      real second_leads [7] = '{0.1, 0.5, 1.0, 1.5, 2.0, 3.0, 4.9};
+
+      // commands inside the reset, sampled 9 to 29 ns after rst_n falls
+      for (int kind = 0; kind < 2; kind++) begin
+        for (int edge_index = 2; edge_index <= 6; edge_index++) command_in_reset(kind, edge_index);
+      end
+
+      // every access kind at eleven phases of the rise against pclk
+      foreach (leads[i]) begin
+        for (int kind = 0; kind < 5; kind++) first_access(kind, leads[i]);
+      end
+
+      // second cycle after the rise, densest where the rise nears an edge
+      foreach (second_leads[i]) begin
+        for (int kind = 0; kind < 5; kind++) first_access(kind, second_leads[i], 2);
+      end
+    endtask
+
     static task automatic test_apb_reset();
       int code, epoch, cycles, latency;
       logic [31:0] data;
@@ -2427,6 +2691,7 @@
       "resets":     limit_us = 250;
       "status":     limit_us = 150;
       "challenge":  limit_us = 150;
+      "first_access": limit_us = 30;
       "apb_slice":  limit_us = 150;
       "apb_load":   limit_us = 150;
       default:      limit_us = 100;
@@ -2488,7 +2753,12 @@
       "values":     Bench::test_values();
       "stalls":     Bench::test_stalls();
       "loadlock":   Bench::test_loadlock();
-      "core_reset": Bench::test_core_reset();
+      "core_reset": begin
+        Bench::test_core_reset();
+
+        // accesses at the end of a core reset, at every phase of pclk
+        Bench::test_first_access();
+      end
       "apb_reset":  begin
         Bench::test_apb_reset();
 
@@ -2499,6 +2769,7 @@
       "resets":     Bench::test_resets();
       "status":     Bench::test_status();
       "challenge":  Bench::test_challenge();
+      "first_access": Bench::test_first_access();
       "apb_slice":  Bench::test_apb_reset_slice();
       "apb_load":   Bench::test_apb_reset_load();
       default:      Bench::report_error($sformatf("unknown test %s", test_name));
