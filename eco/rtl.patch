--- a/rtl/lsv_sequencer.sv
+++ b/rtl/lsv_sequencer.sv
@@ -72,7 +72,11 @@
     assign page_conflict = page_write_active && page_write_page == step_page;
     assign strobe_accept = strobe && !bist_mode && !busy && step_ready && !page_conflict;
     assign event_step = strobe_accept;
-    assign event_overrun = strobe && !strobe_accept;
+    // A strobe refused while bist_mode is 1 is ignored, unless a solve is running or its current
+    // packet is waiting or being sent: that strobe would be refused without bist_mode as well, so
+    // it stays an overrun. Missing or partial step data under bist_mode is not counted, since
+    // bist_mode holds the input stream.
+    assign event_overrun = strobe && !strobe_accept && (!bist_mode || busy);
 
     // The parser sees the solve, and its page, in the cycle of acceptance already, so that a
     // header it takes in that cycle is held like one that comes later.
