--- a/rtl/sce_apb_regs.sv
+++ b/rtl/sce_apb_regs.sv
@@ -54,7 +54,7 @@
   localparam logic [11:0] ADDRESS_DROPPED = 12'h01C;
   localparam logic [11:0] ADDRESS_VERDICT = 12'h020;
 
-  localparam logic [31:0] ID_VALUE = 32'h5CE0_0001 | (32'(MULTIPLIERS) << 8);
+  localparam logic [31:0] ID_VALUE = 32'h5CE0_0002 | (32'(MULTIPLIERS) << 8);
 
   logic [8:0]  columns;
   logic [2:0]  verdict;
@@ -76,6 +76,8 @@
   logic [31:0] plain_data;
   logic [31:0] snapshot_data;
   logic        command_refused;
+  logic [1:0]  settle;
+  logic        bus_select;
 
   // ==========================================================================
   // Core status
@@ -93,13 +95,30 @@
   assign status = {22'd0, aborted, refused, core_status, core_in_reset_p};
 
   // ==========================================================================
+  // Settling after an APB reset
+  // ==========================================================================
+
+  // The status and core-reset synchronizers restart with the APB reset, so
+  // the slave ignores the bus for two pclk periods after it, until they
+  // carry the core's state again.
+  always_ff @(posedge pclk) begin
+    if (preset) begin
+      settle <= 2'b00;
+    end else begin
+      settle <= {settle[0], 1'b1};
+    end
+  end
+
+  assign bus_select = apb_psel & settle[1];
+
+  // ==========================================================================
   // Decode
   // ==========================================================================
 
   // Plain registers are decided in the setup cycle and answer in the first
   // access cycle. An access cycle seen first, after a reset, is decided there.
-  assign start_transfer = apb_psel & ~apb_pready & ~waiting;
-  assign write_commit   = apb_psel & apb_penable & apb_pready & apb_pwrite;
+  assign start_transfer = bus_select & ~apb_pready & ~waiting;
+  assign write_commit   = bus_select & apb_penable & apb_pready & apb_pwrite;
 
   assign is_command  = apb_pwrite & ((apb_paddr == ADDRESS_LOAD) | (apb_paddr == ADDRESS_START));
   assign is_snapshot = ~apb_pwrite & ((apb_paddr == ADDRESS_LATENCY) |
--- a/rtl/sce_sequencer.sv
+++ b/rtl/sce_sequencer.sv
@@ -472,7 +472,9 @@
   // read: the entry read of the last pair in round 1, and later the weight
   // buffer read two cycles after the last strobe. Counter events are
   // registered first, because out_stalled follows tr_out_ready from its
-  // port, so both counters run one cycle behind.
+  // port, so both counters run one cycle behind. The latency count is
+  // loaded with 1 because the armed cycle, the first after the read, is
+  // itself counted.
   logic       latency_arm;
   logic [1:0] final_read;
   logic       arm_delayed;
@@ -508,7 +510,7 @@
     end else begin
       if (arm_delayed) begin
         latency_armed <= 1'b1;
-        latency_count <= '0;
+        latency_count <= 8'd1;
       end else if (latency_armed) begin
         if (shown_delayed) begin
           latency_armed <= 1'b0;
