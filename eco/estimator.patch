--- a/rtl/vtr_jitter_estimator.sv
+++ b/rtl/vtr_jitter_estimator.sv
@@ -306,22 +306,38 @@
   end
 
   // C0 START
-  // C0 starts at the angle of the first record after reset that is not
+  // C0 starts at the angle of the eighth record after reset that is not
   // skipped, which is that record's residual, because every estimate is zero
-  // until then. That record and the four behind it were predicted before C0
-  // started, so they are left out of the window sums.
+  // until then. The look-ahead sums fill only on valid words, and an angle
+  // from fewer than eight words is dominated by leakage. The records up to
+  // the start and the four behind it were predicted before C0 started, so
+  // they are left out of the window sums.
+  localparam logic [2:0] START_SKIPPED = 3'd7;
+
   logic         c0_started;
   logic         c0_start;
+  logic         c0_armed;                        // the next live record starts C0
+  logic [2:0]   c0_passed;                       // live records seen before the start
   logic [12:15] predict_started;
 
-  assign c0_start = write_live[WRITE_LENGTH] && !c0_started;
+  assign c0_start = write_live[WRITE_LENGTH] && c0_armed;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       c0_started <= 1'b0;
+      c0_armed <= 1'b0;
+      c0_passed <= '0;
       predict_started <= '0;
     end else begin
       c0_started <= c0_started || c0_start;
+      if (write_live[WRITE_LENGTH] && c0_passed != START_SKIPPED) begin
+        c0_passed <= c0_passed + 3'd1;
+      end
+      if (c0_armed) begin
+        c0_armed <= !write_live[WRITE_LENGTH];
+      end else begin
+        c0_armed <= write_live[WRITE_LENGTH] && c0_passed == START_SKIPPED - 3'd1;
+      end
       predict_started <= {c0_started, predict_started[12:14]};
     end
   end
