diff -ru a/rtl/csr.v b/rtl/csr.v
--- a/rtl/csr.v
+++ b/rtl/csr.v
@@ -50,6 +50,7 @@
     output     [10:0]    evt_rd_index,
     input                evt_rd_done,
     input      [15:0]    evt_rd_value,
+    input                counter_wrap,
 
     output               irq
 );
@@ -380,6 +381,7 @@
     reg [15:0] queue_error_q;
     reg        idle_q;
     reg        irq_q;
+    reg        evt_wrap_q;
 
     // Status inputs are registered first so the read mux starts from flops
     always @(posedge clk) begin
@@ -389,10 +391,12 @@
             uc_error_q    <= 1'b0;
             idle_q        <= 1'b0;
             irq_q         <= 1'b0;
+            evt_wrap_q    <= 1'b0;
         end else begin
             axi_error_q   <= (axi_error_q & ~clear_q) | (|qerr_set);
             queue_error_q <= (queue_error_q & ~{16{clear_q}}) | qerr_set;
             uc_error_q    <= (uc_error_q & ~clear_q) | uc_refused;
+            evt_wrap_q    <= (evt_wrap_q & ~clear_q) | counter_wrap;
             idle_q        <= fetch_idle & ~parser_busy & ~(|head_valid) & ~(|staged_count);
             irq_q         <= (axi_error_q & irq_mask_q[0]) | (uc_error_q & irq_mask_q[1]);
         end
@@ -413,7 +417,7 @@
     wire [15:0] queue_head   = ring_head[16*queue_index +: 16];
     wire [6:0]  queue_staged = staged_count[7*queue_index +: 7];
 
-    wire [31:0] status_word = {queue_error_q, 12'd0, idle_q, 1'b0, uc_error_q, axi_error_q};
+    wire [31:0] status_word = {queue_error_q, 12'd0, idle_q, evt_wrap_q, uc_error_q, axi_error_q};
     wire [31:0] qstatus_word = {19'd0, retry[queue_index], halted[queue_index],
                                 head_desc_pending[queue_index], head_waiting[queue_index],
                                 head_valid[queue_index], 1'b0, queue_staged};
diff -ru a/rtl/event_table.v b/rtl/event_table.v
--- a/rtl/event_table.v
+++ b/rtl/event_table.v
@@ -18,7 +18,8 @@
     input         evt_rd_valid,
     input  [10:0] evt_rd_index,
     output        evt_rd_done,
-    output [15:0] evt_rd_value
+    output [15:0] evt_rd_value,
+    output        counter_wrap
 );
 
 reg         core_ready_q;
@@ -37,6 +38,7 @@
 wire [1:0]  csr_bank;
 wire [3:0]  csr_grant;
 wire [3:0]  bcast_csr;
+wire [3:0]  bank_wrap;
 reg         rd_done_q;
 reg  [15:0] rd_value_q;
 reg  [15:0] rd_value_next;
@@ -150,7 +152,8 @@
             .bcast_csr     (bcast_csr[b]),
             .bcast_word    (bcast_word[7*b +: 7]),
             .bcast_lane    (bcast_lane[2*b +: 2]),
-            .bcast_value   (bcast_value[16*b +: 16])
+            .bcast_value   (bcast_value[16*b +: 16]),
+            .wrap          (bank_wrap[b])
         );
 
         rf_128x64 u_rf (
@@ -189,4 +192,7 @@
 assign evt_rd_done  = rd_done_q;
 assign evt_rd_value = rd_value_q;
 
+// COUNTER WRAP
+assign counter_wrap = |bank_wrap;
+
 endmodule
diff -ru a/rtl/event_table_bank.v b/rtl/event_table_bank.v
--- a/rtl/event_table_bank.v
+++ b/rtl/event_table_bank.v
@@ -27,7 +27,8 @@
     output        bcast_csr,
     output [6:0]  bcast_word,
     output [1:0]  bcast_lane,
-    output [15:0] bcast_value
+    output [15:0] bcast_value,
+    output        wrap
 );
 
 wire [9:0]  request;        // ports 0 to 7, probe, CSR read
@@ -58,6 +59,7 @@
 reg  [6:0]  update_word_q;
 reg  [1:0]  update_lane_q;
 reg  [15:0] update_value_q;
+reg         wrap_q;
 
 reg         retire_valid_q;
 reg  [6:0]  retire_word_q;
@@ -158,6 +160,15 @@
         update_value_q <= next_value;
 end
 
+// WRAP
+// A signal that takes its counter from 0xFFFF to 0 is registered beside the broadcast, and the CSR's flag
+// follows one edge later. The bit has no reset: lookup_write_q has one, so it is clear from the second
+// edge of a core reset.
+always @(posedge clk)
+    wrap_q <= lookup_write_q & (&current_value);
+
+assign wrap = wrap_q;
+
 assign bcast_valid = update_valid_q;
 assign bcast_csr   = update_csr_q;
 assign bcast_word  = update_word_q;
diff -ru a/rtl/oarlock.v b/rtl/oarlock.v
--- a/rtl/oarlock.v
+++ b/rtl/oarlock.v
@@ -117,6 +117,7 @@
     wire [10:0]  evt_rd_index;
     wire         evt_rd_done;
     wire [15:0]  evt_rd_value;
+    wire         counter_wrap;
 
     // Fetch and staging
     wire         stage_wr_valid;
@@ -280,6 +281,7 @@
         .evt_rd_index      (evt_rd_index),
         .evt_rd_done       (evt_rd_done),
         .evt_rd_value      (evt_rd_value),
+        .counter_wrap      (counter_wrap),
         .irq               (csr_irq)
     );
 
@@ -512,7 +514,8 @@
         .evt_rd_valid  (evt_rd_valid),
         .evt_rd_index  (evt_rd_index),
         .evt_rd_done   (evt_rd_done),
-        .evt_rd_value  (evt_rd_value)
+        .evt_rd_value  (evt_rd_value),
+        .counter_wrap  (counter_wrap)
     );
 
     // ------------------------------------------------------------------
diff -ru a/rtl/select.v b/rtl/select.v
--- a/rtl/select.v
+++ b/rtl/select.v
@@ -6,7 +6,9 @@
     input  [15:0] head_desc_pending,
     input  [47:0] head_engine,       // queue q at [3q +: 3]
     input  [15:0] blocked,
-    input  [39:0] credit_count,      // engine e at [5e +: 5]
+    /* verilator lint_off UNUSEDSIGNAL */
+    input  [39:0] credit_count,      // engine e at [5e +: 5], bit 0 unused
+    /* verilator lint_on UNUSEDSIGNAL */
     output [15:0] take_queue,
     output [7:0]  take_engine,
     output        grant_valid,
@@ -34,8 +36,9 @@
 
 // READY
 generate
+    // Two credits at least (count bits 4:1), so one entry stays free at every engine
     for (e = 0; e < 8; e = e + 1) begin : g_credit
-        assign credit_ok[e] = |credit_count[5*e +: 5];
+        assign credit_ok[e] = |credit_count[5*e+1 +: 4];
     end
 
     for (q = 0; q < 16; q = q + 1) begin : g_ready
