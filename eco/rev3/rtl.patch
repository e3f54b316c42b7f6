--- a/rtl/sce_apb_regs.sv
+++ b/rtl/sce_apb_regs.sv
@@ -54,7 +54,7 @@
   localparam logic [11:0] ADDRESS_DROPPED = 12'h01C;
   localparam logic [11:0] ADDRESS_VERDICT = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h5CE0_0002 | (32'(MULTIPLIERS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h5CE0_0003 | (32'(MULTIPLIERS) << 8);
 
   logic [8:0]  columns;
   logic [2:0]  verdict;
--- a/rtl/sce_cmd_handshake.sv
+++ b/rtl/sce_cmd_handshake.sv
@@ -52,6 +52,8 @@
   logic [1:0]  held_target;
   logic [10:0] held_beats;
   logic [8:0]  held_columns;
+  logic [2:0]  release_wait;
+  logic        waiting_release;
 
   // clk side
   core_state_t core_state;
@@ -92,6 +94,22 @@
   assign req_pending = request | acknowledge_seen;
   assign accept      = req_valid & ~req_pending;
 
+  // The copy of the core's reset lags the core by up to three pclk edges,
+  // so a request accepted while it is high waits up to three edges for it
+  // to clear, and is aborted only if it is still high on the third. The
+  // core has seen the line low after its reset by the time the copy
+  // clears. The slave sends one request a transfer and waits for its
+  // answer, so no request comes while one waits here.
+  always_ff @(posedge pclk) begin
+    if (preset) begin
+      release_wait <= 3'b000;
+    end else begin
+      release_wait <= {release_wait[1:0] & {2{core_in_reset_p}}, accept & core_in_reset_p};
+    end
+  end
+
+  assign waiting_release = |release_wait;
+
   // request line
   always_ff @(posedge pclk) begin
     if (preset) begin
@@ -101,9 +119,14 @@
     end else begin
       reply_valid   <= 1'b0;
       reply_aborted <= 1'b0;
-      if (accept) begin
+      if (waiting_release) begin
+        if (!core_in_reset_p) begin
+          request       <= 1'b1;
+        end else if (release_wait[2]) begin
+          reply_aborted <= 1'b1;
+        end
+      end else if (accept) begin
         request       <= ~core_in_reset_p;
-        reply_aborted <= core_in_reset_p;
       end else if (request & acknowledge_seen) begin
         request       <= 1'b0;
         reply_valid   <= 1'b1;
