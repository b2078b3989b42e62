diff --git a/rtl/top/inverse_engine.v b/rtl/top/inverse_engine.v
index 29f444e..06b4477 100644
--- a/rtl/top/inverse_engine.v
+++ b/rtl/top/inverse_engine.v
@@ -80,6 +80,7 @@ module inverse_engine (
     wire        mbist_end;
     wire        order_error;
     wire        anchor_late;
+    wire        input_late;
     wire        exponent_range;
     wire [29:0] mbist_result;
     wire        registers_pready;
@@ -108,6 +109,7 @@ module inverse_engine (
         .order_error       (order_error),
         .anchor_late       (anchor_late),
         .exponent_range    (exponent_range),
+        .input_late        (input_late),
         .mbist_result      (mbist_result)
     );
 
@@ -183,6 +185,7 @@ module inverse_engine (
         .slot_start           (slot_start),
         .slot_anchor          (slot_anchor),
         .anchor_late          (anchor_late),
+        .input_late           (input_late),
         .anchor_out_available (anchor_available),
         .anchor_out_request   (anchor_request),
         .anchor_out_select    (anchor_select),
diff --git a/rtl/top/top_registers.v b/rtl/top/top_registers.v
index 6f62f9b..88f9485 100644
--- a/rtl/top/top_registers.v
+++ b/rtl/top/top_registers.v
@@ -26,6 +26,7 @@ module top_registers (
     input             order_error,
     input             anchor_late,
     input             exponent_range,
+    input             input_late,
     input      [29:0] mbist_result
 );
 
@@ -185,14 +186,14 @@ module top_registers (
     );
 
     // STATUS SYNCHRONIZERS
-    wire [32:0] status_core;
-    wire [32:0] status_apb;
+    wire [33:0] status_core;
+    wire [33:0] status_apb;
 
-    assign status_core = {mbist_result, exponent_range, anchor_late, order_error};
+    assign status_core = {input_late, mbist_result, exponent_range, anchor_late, order_error};
 
     genvar bit_index;
     generate
-        for (bit_index = 0; bit_index < 33; bit_index = bit_index + 1) begin : g_status_sync
+        for (bit_index = 0; bit_index < 34; bit_index = bit_index + 1) begin : g_status_sync
             sync_2ff u_sync (
                 .clk      (apb_clock),
                 .rst_n    (apb_reset_n),
@@ -205,13 +206,15 @@ module top_registers (
     // READ DATA
     wire [29:0] result_shown;
     wire [3:0]  errors_shown;
+    wire        late_shown;
     wire [31:0] status_value;
     wire [31:0] config_value;
     wire [31:0] read_value;
 
     assign result_shown = done ? status_apb[32:3] : 30'd0;
     assign errors_shown = done ? {|status_apb[32:3], status_apb[2:0]} : 4'd0;
-    assign status_value = {20'd0, errors_shown, 4'd0, kind, aborted, done, busy};
+    assign late_shown = done & status_apb[33];
+    assign status_value = {19'd0, late_shown, errors_shown, 4'd0, kind, aborted, done, busy};
     assign config_value = {20'd0, config_iterations, 7'd0, config_steps};
 
     assign read_value = select_id ? ID_VALUE :
diff --git a/rtl/top/top_schedule.v b/rtl/top/top_schedule.v
index fe08471..dbf57d8 100644
--- a/rtl/top/top_schedule.v
+++ b/rtl/top/top_schedule.v
@@ -11,6 +11,7 @@ module top_schedule (
     output reg [3:0]  slot_start,
     output reg        slot_anchor,
     output reg        anchor_late,
+    output reg        input_late,
 
     // SEED ANCHOR PORT
     input      [3:0]  anchor_out_available,
@@ -130,6 +131,21 @@ module top_schedule (
         end
     end
 
+    // INPUT LATE
+    // A slot other than slot 0 is due 275 cycles after the slot before it started. If its Gram is
+    // not complete in the tile in that cycle, the slot starts later and every later slot moves with
+    // it, so the bit is set in the first cycle of the wait.
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            input_late <= 1'b0;
+        end else if (run_start) begin
+            input_late <= 1'b0;
+        end else if (carrier_run && (slot_round != ROUND_AFTER_LAST) && !first_slot &&
+                     (since_start == SLOT_SPACING) && !gram_loaded[slot_tile]) begin
+            input_late <= 1'b1;
+        end
+    end
+
     // ANCHOR REQUESTS
     // Each tile's anchors leave the seed in round order, so the round of the next one is counted
     // here. An anchor whose slot has already started is requested and dropped. Otherwise it is
