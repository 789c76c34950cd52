--- a/rtl/vtr_delay_line.sv
+++ b/rtl/vtr_delay_line.sv
@@ -27,10 +27,25 @@
   localparam int POSITIONS = LANES + TAPS - 1;
 
   // READ ADDRESS
+  // The read address takes DEPTH seven edges after the shadow, so that the
+  // first word that it reads at a new depth is the first whose feedforward
+  // index the estimator formed at that depth. In reset every stage takes
+  // the shadow, so that the first words after a reset read at its value.
   // DEPTH 0 acts as 1.
+  localparam int DEPTH_LAG = 7;
+
+  logic [8:0] depth_lag [DEPTH_LAG];
   logic [9:0] depth_words;
 
-  assign depth_words = {1'b0, depth[8:1], depth[0] | ~|depth[8:1]};
+  always_ff @(posedge clk) begin
+    depth_lag[0] <= depth;
+    for (int s = 1; s < DEPTH_LAG; s++) begin
+      depth_lag[s] <= rst ? depth : depth_lag[s-1];
+    end
+  end
+
+  assign depth_words = {1'b0, depth_lag[DEPTH_LAG-1][8:1],
+                        depth_lag[DEPTH_LAG-1][0] | ~|depth_lag[DEPTH_LAG-1][8:1]};
 
   always_ff @(posedge clk) read_index <= port_index - depth_words;
 
