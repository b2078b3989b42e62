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
diff --git a/tb/inverse_engine_tb.sv b/tb/inverse_engine_tb.sv
index eb5f050..f7e0f55 100644
--- a/tb/inverse_engine_tb.sv
+++ b/tb/inverse_engine_tb.sv
@@ -36,6 +36,7 @@ module inverse_engine_tb;
   localparam [31:0] ORDER_ERROR = 32'h100;
   localparam [31:0] EXPONENT_RANGE = 32'h400;
   localparam [31:0] MBIST_FAIL = 32'h800;
+  localparam [31:0] INPUT_LATE = 32'h1000;
   localparam [31:0] STATUS_ALL = 32'hFFFF_FFFF;
   localparam [31:0] STATUS_NOT_KIND = ~KIND;      // KIND after a reset is not specified
 
@@ -367,6 +368,18 @@ module inverse_engine_tb;
   logic   exact_spacing;
   integer longest_gap;
   integer longest_gap_inverse;
+  logic   late_seen;             // a gap above 275 cycles between inverses
+  integer late_inverse;
+  longint inverse_end_cycle [0:ROUNDS*4-1];
+
+  // PACED GRAMS
+  // The last beat of the slot 0 Gram can be held until the seed's four anchors are
+  // surely complete, and the last beat of up to two later Grams until a cycle
+  // counted from the due cycle of their slot.
+  longint slot0_hold;                  // cycles after the first beat, 0 for none
+  longint gram_lag;                    // last beat of a waiting slot's Gram to its last word
+  integer paced_inverse [0:1];
+  integer paced_offset [0:1];
 
   task automatic clear_stream();
     carrier_running = 1'b0;
@@ -382,8 +395,53 @@ module inverse_engine_tb;
     in_inverse = 1'b0;
     longest_gap = 0;
     longest_gap_inverse = -1;
+    late_seen = 1'b0;
+    late_inverse = -1;
+    gram_lag = 0;
   endtask
 
+  task automatic clear_pacing();
+    slot0_hold = 0;
+    foreach (paced_inverse[i]) begin
+      paced_inverse[i] = -1;
+      paced_offset[i] = 0;
+    end
+  endtask
+
+  function automatic integer paced_slot(input integer inverse);
+    foreach (paced_inverse[i])
+      if (paced_inverse[i] == inverse && inverse > 0)
+        return i;
+    return -1;
+  endfunction
+
+  // Cycle from which a beat may be taken, 0 for a beat that is not held. A slot that
+  // waits for its Gram starts a fixed number of cycles after the Gram's last beat is
+  // taken, and its last word leaves at the fixed latency after that, so its last word
+  // follows that beat by gram_lag cycles. Slot n of a paced Gram is due 275 cycles
+  // after slot n - 1 started, so its last word is due 275 cycles after that of
+  // inverse n - 1, which is predicted from the latest inverse seen.
+  function automatic longint release_cycle(input integer beat);
+    integer matrix;
+    integer slot;
+    integer latest;
+    matrix = beat / 32;
+    if (beat % 32 != 31 || order_seed[matrix])
+      return 0;
+    if (matrix == regular_matrix[0] && slot0_hold > 0)
+      return first_beat_cycle + slot0_hold;
+    for (int i = 0; i < 2; i++) begin
+      slot = paced_inverse[i];
+      if (slot > 0 && matrix == regular_matrix[slot]) begin
+        latest = words_seen / 32 - 1;
+        if (latest < 0 || gram_lag == 0)
+          return 64'h7FFF_FFFF_FFFF_FFFF;
+        return previous_last_cycle + SLOT_CYCLES * (slot - latest) - gram_lag + paced_offset[i];
+      end
+    end
+    return 0;
+  endfunction
+
   task automatic check_word();
     integer word;
     integer inverse;
@@ -436,9 +494,16 @@ module inverse_engine_tb;
           longest_gap = gap;
           longest_gap_inverse = inverse;
         end
+        if (gap > SLOT_CYCLES && !late_seen) begin
+          late_seen = 1'b1;
+          late_inverse = inverse;
+        end
         if (gap < SLOT_CYCLES)
           fail($sformatf("inverses %0d and %0d end %0d cycles apart", inverse - 1, inverse, gap));
-        else if (gap != SLOT_CYCLES && exact_spacing)
+        else if (exact_spacing && paced_slot(inverse) >= 0 && gap != SLOT_CYCLES + paced_offset[paced_slot(inverse)])
+          fail($sformatf("inverses %0d and %0d end %0d cycles apart, expected %0d from the paced Gram",
+                         inverse - 1, inverse, gap, SLOT_CYCLES + paced_offset[paced_slot(inverse)]));
+        else if (gap != SLOT_CYCLES && exact_spacing && paced_slot(inverse) < 0)
           fail($sformatf("inverses %0d and %0d end %0d cycles apart while the input keeps up",
                          inverse - 1, inverse, gap));
         // The slot of the previous inverse started no earlier than its last
@@ -450,6 +515,9 @@ module inverse_engine_tb;
                          inverse - 1, inverse, gap, inverse, previous_last_cycle - gram_complete_cycle[inverse]));
       end
       previous_last_cycle = core_cycle;
+      inverse_end_cycle[inverse] = core_cycle;
+      if (inverse == 0 && slot0_hold > 0)
+        gram_lag = core_cycle - gram_complete_cycle[0];
     end
 
     previous_word_cycle = core_cycle;
@@ -545,7 +613,7 @@ module inverse_engine_tb;
     else if (gap_left > 0) begin
       gap_left = gap_left - 1;
       drive_idle();
-    end else if (stream_enable && beats_taken < beat_limit)
+    end else if (stream_enable && beats_taken < beat_limit && core_cycle + 1 >= release_cycle(beats_taken))
       drive_beat(beats_taken);
     else
       drive_idle();
@@ -679,6 +747,8 @@ module inverse_engine_tb;
       read_register(STATUS_ADDRESS, status);
       if ((status & DONE) != 0)
         break;
+      if ((status & INPUT_LATE) != 0)
+        fail($sformatf("STATUS 0x%08h shows INPUT_LATE while DONE is 0", status));
       if (core_cycle - start > limit) begin
         fail($sformatf("DONE not set %0d cycles after the run, STATUS 0x%08h", limit, status));
         break;
@@ -790,8 +860,13 @@ module inverse_engine_tb;
       fail($sformatf("%0d east words after the last expected one", words_seen - seen));
   endtask
 
+  // INPUT_LATE is expected after a carrier exactly when two of its inverses ended
+  // more than 275 cycles apart. Slot 0 has no inverse before it, so a wait of slot 0
+  // never counts.
   task automatic expect_done_status(input logic [31:0] status_bits, input string what);
     logic [31:0] status;
+    if (late_seen && (status_bits & KIND) == 0)
+      status_bits = status_bits | INPUT_LATE;
     wait_done(20000, status);
     if (status !== (DONE | status_bits))
       fail($sformatf("%s: STATUS 0x%08h at the end, expected 0x%08h", what, status, DONE | status_bits));
@@ -861,7 +936,7 @@ module inverse_engine_tb;
              32 * word_spacing, 128 * word_spacing, 16 / word_spacing);
     end_check();
 
-    begin_check("workload STATUS DONE without errors, no ready after R(818)");
+    begin_check("workload STATUS DONE without errors or INPUT_LATE, no ready after R(818)");
     expect_done_status(params[3] << 8, "workload");
     wait_cycles(200);
     end_check();
@@ -983,6 +1058,121 @@ module inverse_engine_tb;
     end_check();
   endtask
 
+  // INPUT_LATE
+  // Latency from slot start to the last word, by the specification's table.
+  function automatic integer slot_latency();
+    if (word_spacing == 4)
+      return params[0][0] ? 564 : 292;
+    return params[0][0] ? 1054 : 536;
+  endfunction
+
+  // A whole carrier of a case with the slot 0 Gram held back until 1.5 times the
+  // time of the seed's four anchors after the first beat, so that slot 0 waits for
+  // its Gram alone and gives gram_lag. The paced Grams follow from it.
+  task automatic run_paced_carrier(input string name, input string what);
+    integer iterations;
+    integer late_expected;
+    load_case(name);
+    exact_spacing = 1'b1;
+    iterations = params[0][11:8] < 6 ? 6 : params[0][11:8];
+    slot0_hold = 6 * (1100 * iterations + 100);
+    late_expected = -1;
+    foreach (paced_inverse[i])
+      if (paced_inverse[i] > 0 && paced_offset[i] > 0 && (late_expected < 0 || paced_inverse[i] < late_expected))
+        late_expected = paced_inverse[i];
+
+    begin_check({what, ": carrier equal to the model, the paced slots as planned"});
+    prepare_stream(1'b1);
+    write_register(CONFIG_ADDRESS, params[0], 1'b0);
+    start_run(CARRIER_START);
+    expect_status(BUSY, STATUS_ALL, "STATUS in the transfer after a carrier start");
+    foreach (paced_inverse[i])
+      if (paced_inverse[i] > 0) begin
+        wait_words(32 * (paced_inverse[i] + 1), case_cycles(1'b1));
+        expect_status(BUSY, STATUS_ALL, $sformatf("STATUS after paced inverse %0d", paced_inverse[i]));
+      end
+    wait_words(words_due_total, case_cycles(1'b1));
+    end_check();
+
+    begin_check({what, ": slot 0 waited for its Gram alone"});
+    $display("last beat of the slot 0 Gram to its last word: %0d cycles, latency %0d", gram_lag, slot_latency());
+    if (gram_lag - slot_latency() < 1 || gram_lag - slot_latency() > DISTRIBUTION_MARGIN)
+      fail($sformatf("slot 0 Gram to its last word %0d cycles, not a Gram wait behind a latency of %0d",
+                     gram_lag, slot_latency()));
+    end_check();
+
+    foreach (paced_inverse[i])
+      if (paced_inverse[i] > 0) begin
+        integer n;
+        n = paced_inverse[i];
+        begin_check($sformatf("%s: Gram %0d complete %s its slot's due cycle", what, n,
+                              paced_offset[i] == 0 ? "in" : "one cycle after"));
+        $display("Gram %0d taken in cycle %0d, inverses %0d and %0d end %0d cycles apart", n,
+                 gram_complete_cycle[n], n - 1, n, inverse_end_cycle[n] - inverse_end_cycle[n - 1]);
+        if (inverse_end_cycle[n] - gram_complete_cycle[n] != gram_lag)
+          fail($sformatf("inverse %0d ends %0d cycles after its Gram, expected %0d", n,
+                         inverse_end_cycle[n] - gram_complete_cycle[n], gram_lag));
+        end_check();
+      end
+
+    begin_check({what, ": INPUT_LATE at DONE"});
+    if (late_inverse != late_expected)
+      fail($sformatf("first inverse after a gap above 275 cycles is %0d, expected %0d", late_inverse, late_expected));
+    expect_done_status(params[3] << 8, what);
+    end_check();
+    clear_pacing();
+  endtask
+
+  task automatic test_input_late();
+    integer seed_copy;
+
+    // Slot 14 (round 3, tile 2) is due one cycle before its Gram is complete.
+    paced_inverse[0] = 14;
+    paced_offset[0] = 1;
+    run_paced_carrier("short", "INPUT_LATE two steps, Gram one cycle after the due cycle");
+
+    // The next carrier start clears the bit. Slot 0 waits for its Gram, the source
+    // pauses in S(128) and slot 21 (round 5, tile 1) finds its Gram complete in
+    // exactly the cycle in which it is due.
+    paced_inverse[0] = 21;
+    paced_offset[0] = 0;
+    seed_copy = regular_matrix[64 * 4] - 3;
+    pause_after[0] = 32 * seed_copy + 16;
+    pause_cycles[0] = 1000;
+    run_paced_carrier("short", "INPUT_LATE cleared by a carrier start, pauses before slot 0 and in S(128), Gram in the due cycle");
+    pause_after[0] = -1;
+
+    begin_check("INPUT_LATE pause in S(128): R(64) still complete before its slots");
+    $display("Gram 256 (R(64), tile 0) complete %0d cycles before its slot was due",
+             inverse_end_cycle[256] - gram_lag - gram_complete_cycle[256]);
+    if (inverse_end_cycle[256] - gram_lag < gram_complete_cycle[256])
+      fail("the pause in S(128) delayed the Gram of R(64), tile 0");
+    end_check();
+
+    paced_inverse[0] = 10;
+    paced_offset[0] = 0;
+    paced_inverse[1] = 27;
+    paced_offset[1] = 1;
+    run_paced_carrier("exponent_step", "INPUT_LATE one step, Grams in and one cycle after the due cycle");
+
+    begin_check("INPUT_LATE 0 in an MBIST run after a carrier that set it");
+    run_mbist(0, 1'b0);
+    end_check();
+    test_mbist();
+
+    begin_check("INPUT_LATE core reset while a slot waits for its Gram");
+    load_case("short");
+    exact_spacing = 1'b1;
+    run_case(1'b0, 1'b1);
+    expect_quiet(2 * LATENCY_MAX);
+    expect_status(BUSY, STATUS_ALL, "STATUS while the slot of R(8), tile 0 waits");
+    reset_pulse(1'b1, 1'b0, RESET_MIN_NS);
+    apb_now();
+    expect_status(ABORTED, STATUS_ALL, "STATUS after a core reset while a slot waits");
+    run_mbist(0, 1'b0);
+    end_check();
+  endtask
+
   task automatic test_registers();
     logic [31:0] data;
     logic [31:0] values [0:7];
@@ -1509,6 +1699,7 @@ module inverse_engine_tb;
     end
     corrupt_beat = -1;
     corrupt_tone = 0;
+    clear_pacing();
     beat_limit = 0;
     words_due_total = 0;
     case_beats = 0;
@@ -1556,6 +1747,7 @@ module inverse_engine_tb;
       "order_error": limit = 1_300_000;
       "resets":      limit = 400_000;
       "resets_apb":  limit = 300_000;
+      "input_late":  limit = 3_500_000;
       default:       limit = 120_000;
     endcase
     if ($value$plusargs("watchdog_cycles=%d", watchdog_cycles))
@@ -1588,6 +1780,7 @@ module inverse_engine_tb;
       "registers":     test_registers();
       "resets":        test_resets();
       "resets_apb":    test_resets_apb();
+      "input_late":    test_input_late();
       default:         fail({"unknown test '", test_name, "'"});
     endcase
 
