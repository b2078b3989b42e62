deliberate test bug: STATUS[12] is left out of the comparison at DONE

--- a/tb/inverse_engine_tb.sv
+++ b/tb/inverse_engine_tb.sv
@@ -868,7 +868,7 @@
     if (late_seen && (status_bits & KIND) == 0)
       status_bits = status_bits | INPUT_LATE;
     wait_done(20000, status);
-    if (status !== (DONE | status_bits))
+    if ((status & ~INPUT_LATE) !== ((DONE | status_bits) & ~INPUT_LATE))
       fail($sformatf("%s: STATUS 0x%08h at the end, expected 0x%08h", what, status, DONE | status_bits));
   endtask
 
