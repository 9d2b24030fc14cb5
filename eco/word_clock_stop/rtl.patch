--- a/rtl/top/lmr_link.sv
+++ b/rtl/top/lmr_link.sv
@@ -218,7 +218,7 @@
     fail = 1'b0;
     case (state_q)
       L_RESET: begin
-        if (&sts_running && !any_wrst && partitions_ready) begin
+        if (&sts_running && !any_wrst && partitions_ready && !loss_q) begin
           state_next = L_REQ;
         end
       end
@@ -325,8 +325,11 @@
       default: begin
       end
     endcase
+    // Restart a failed alignment from reset, so that the loss reset restarts
+    // every elastic buffer first. One left out of step by a stopped word
+    // clock would fail each new attempt.
     if (fail) begin
-      state_next = L_REQ;
+      state_next = L_RESET;
     end
     if (realign) begin
       state_next = L_RESET;
@@ -454,9 +457,9 @@
                    || state_q == L_REQ
                    || state_q == L_WAIT_START;
 
-      // Report a loss of the stream, which restarts every elastic buffer
-      // before the realignment
-      loss_q <= (state_q == L_DATA || state_q == L_HOLD)
+      // Report a loss of the stream or a failed alignment, which restarts
+      // every elastic buffer before the realignment
+      loss_q <= (state_q == L_DATA || state_q == L_HOLD || fail)
              && state_next == L_RESET
              && !force_align
              && !restart;
