diff --git a/rtl/apb_regs.sv b/rtl/apb_regs.sv
index a727a92..1525586 100644
--- a/rtl/apb_regs.sv
+++ b/rtl/apb_regs.sv
@@ -27,7 +27,9 @@ module apb_regs (
     input  logic [31:0] count_records,
     input  logic [31:0] count_windows,
     input  logic [31:0] count_occupancy,
-    input  logic [31:0] count_latency
+    input  logic [31:0] count_latency,
+    input  logic        mbist_result_valid,
+    input  logic        mbist_result_fail
 );
 
     // row order H0_0 to H0_8, H1_0 to H1_8, SEL0, SEL1
@@ -67,6 +69,11 @@ module apb_regs (
     logic        seed_req_seen;
     logic        seed_freeze;
     logic [31:0] seed_shadow [SEED_ROWS];
+    logic        mbist_valid_seen;
+    logic [2:0]  mbist_valid_age;
+    logic        mbist_fail_held;
+    logic        status_mbist_done;
+    logic        status_mbist_fail;
 
     logic [9:0]  word_address;
     logic        hit_ctrl;
@@ -128,6 +135,33 @@ module apb_regs (
 
     assign core_not_ready = !core_ready_seen;
 
+    // MBIST outcome
+    // The fail bit is captured while the synchronised valid is young and then held, and the
+    // valid shows only once it has been seen on four consecutive edges. The held pair in clk
+    // was then stable from before the last capture until after it, so a pulse cut short by a
+    // core reset reads as no outcome rather than as done without its fail.
+    sync_2ff #(.RESET_VALUE(1'b0)) u_mbist_valid_sync (
+        .clk   (pclk),
+        .rst_n (prst_n),
+        .d     (mbist_result_valid),
+        .q     (mbist_valid_seen)
+    );
+
+    always_ff @(posedge pclk or negedge prst_n) begin
+        if (!prst_n) begin
+            mbist_valid_age <= 3'd0;
+            mbist_fail_held <= 1'b0;
+        end else begin
+            mbist_valid_age <= {mbist_valid_age[1:0], mbist_valid_seen};
+            if (!mbist_valid_age[0]) begin
+                mbist_fail_held <= mbist_result_fail;
+            end
+        end
+    end
+
+    assign status_mbist_done = mbist_valid_seen && mbist_valid_age[2];
+    assign status_mbist_fail = status_mbist_done && mbist_fail_held;
+
     // seed freeze
     sync_2ff #(.RESET_VALUE(1'b1)) u_seed_req_sync (
         .clk   (pclk),
@@ -206,7 +240,7 @@ module apb_regs (
                 read_value = {31'd0, clear_pending};
             end else if (hit_status) begin
                 respond = 1'b1;
-                read_value = {29'd0, overflow_seen, core_not_ready, clear_pending};
+                read_value = {27'd0, status_mbist_fail, status_mbist_done, overflow_seen, core_not_ready, clear_pending};
             end else if (hit_seed) begin
                 respond = 1'b1;
                 read_value = seed_shadow[seed_index];
diff --git a/rtl/fail_merger.sv b/rtl/fail_merger.sv
index d6bf4b9..c866c16 100644
--- a/rtl/fail_merger.sv
+++ b/rtl/fail_merger.sv
@@ -38,6 +38,8 @@ module fail_merger (
     logic             bist_ren;
     logic [8:0]       bist_addr;
     logic             bist_data;
+    logic             mbist_result_valid;
+    logic             mbist_result_fail;
     logic [7:0]       bist_fail;
 
     logic             core_ready;
@@ -427,7 +429,9 @@ module fail_merger (
         .count_records   (count_records),
         .count_windows   (count_windows),
         .count_occupancy (count_occupancy),
-        .count_latency   (count_latency)
+        .count_latency   (count_latency),
+        .mbist_result_valid (mbist_result_valid),
+        .mbist_result_fail  (mbist_result_fail)
     );
 
     mbist_ctrl u_mbist_ctrl (
@@ -443,8 +447,10 @@ module fail_merger (
         .bist_addr  (bist_addr),
         .bist_data  (bist_data),
         .bist_fail  (bist_fail),
-        .mbist_done (mbist_done),
-        .mbist_fail (mbist_fail)
+        .mbist_done   (mbist_done),
+        .mbist_fail   (mbist_fail),
+        .result_valid (mbist_result_valid),
+        .result_fail  (mbist_result_fail)
     );
 
 endmodule
diff --git a/rtl/mbist_ctrl.sv b/rtl/mbist_ctrl.sv
index d011bf3..bdefc8c 100644
--- a/rtl/mbist_ctrl.sv
+++ b/rtl/mbist_ctrl.sv
@@ -12,7 +12,9 @@ module mbist_ctrl (
     output logic       bist_data,
     input  logic [7:0] bist_fail,
     output logic       mbist_done,
-    output logic       mbist_fail
+    output logic       mbist_fail,
+    output logic       result_valid,
+    output logic       result_fail
 );
 
     typedef enum logic [2:0] {
@@ -200,4 +202,20 @@ module mbist_ctrl (
         end
     end
 
+    // outcome of the last run
+    // kept after mbist_en falls and through the functional reset of MBIST exit, and
+    // cleared by the quiesce step of the next run and by the core reset
+    always_ff @(posedge clk or negedge crst_n) begin
+        if (!crst_n) begin
+            result_valid <= 1'b0;
+            result_fail <= 1'b0;
+        end else if (mbist_done) begin
+            result_valid <= 1'b1;
+            result_fail <= mbist_fail;
+        end else if (quiesce) begin
+            result_valid <= 1'b0;
+            result_fail <= 1'b0;
+        end
+    end
+
 endmodule
