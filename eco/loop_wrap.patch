--- a/rtl/vtr_loop_filter.sv
+++ b/rtl/vtr_loop_filter.sv
@@ -28,6 +28,9 @@
   localparam logic signed [24:0] DELAY_MIDDLE = 25'sd6291456;    // 3 * 2^21
   localparam logic signed [23:0] WORD_MAX = 24'sh7fffff;
   localparam logic signed [23:0] WORD_MIN = -24'sh800000;
+  localparam logic signed [21:0] FREQUENCY_MAX = 22'sh1fffff;    // below one sample per word
+  localparam logic signed [21:0] FREQUENCY_MIN = -22'sh200000;
+  localparam logic [3:0]         STEER_SKIPPED = 4'd15;          // windows before the first update
 
   function automatic logic signed [23:0] saturate_word(input logic signed [24:0] value);
     if (value > 25'(WORD_MAX)) begin
@@ -39,6 +42,16 @@
     end
   endfunction
 
+  function automatic logic signed [21:0] saturate_frequency(input logic signed [24:0] value);
+    if (value > 25'(FREQUENCY_MAX)) begin
+      return FREQUENCY_MAX;
+    end else if (value < 25'(FREQUENCY_MIN)) begin
+      return FREQUENCY_MIN;
+    end else begin
+      return value[21:0];
+    end
+  endfunction
+
   function automatic logic [23:0] clamp_delay(input logic signed [25:0] value);
     if (value < 0) begin
       return '0;
@@ -82,17 +95,10 @@
   end
 
   // L2 INTEGRATOR
-  // Anti-windup: while the last accumulator update was clamped at one end, a
-  // step toward that end is dropped, and a step away from it is taken.
   logic               integrator_clk;
-  logic               integrator_hold;
-  logic               clamp_high;
-  logic               clamp_low;
   logic signed [23:0] integrator;
   logic signed [23:0] proportional_delayed;
 
-  assign integrator_hold = (clamp_high && integral_step > 0) || (clamp_low && integral_step < 0);
-
   vtr_clock_gate u_integrator_gate (
     .clk(clk),
     .enable(stage_valid[0] | ~loop_enable | rst),
@@ -103,7 +109,7 @@
   always_ff @(posedge integrator_clk) begin
     if (rst || !loop_enable) begin
       integrator <= '0;
-    end else if (!integrator_hold) begin
+    end else begin
       integrator <= saturate_word(25'(integrator) + 25'(integral_step));
     end
   end
@@ -117,20 +123,20 @@
   end
 
   // L3 FREQUENCY WORD
-  logic signed [23:0] frequency;
+  logic signed [21:0] frequency;
 
   always_ff @(posedge clk) begin
     if (rst || !loop_enable) begin
       frequency <= '0;
     end else if (stage_valid[1]) begin
-      frequency <= saturate_word(25'(proportional_delayed) + 25'(integrator));
+      frequency <= saturate_frequency(25'(proportional_delayed) + 25'(integrator));
     end
   end
 
   // PRE-ADD
   // The feedforward term is added here, one cycle ahead of the accumulator, so
-  // that the accumulator recursion holds a single adder and the clamp.
-  logic signed [23:0] frequency_copy;
+  // that the accumulator recursion holds a single adder and the wrap.
+  logic signed [21:0] frequency_copy;
   logic signed [24:0] frequency_ff;
 
   always_ff @(posedge clk) begin
@@ -144,20 +150,34 @@
   end
 
   // ACCUMULATOR
+  // The delay wraps by one unit interval (2^22) to stay within 2^21 .. 5 * 2^21 - 1.
+  // The wrap changes only bits 23:22 and is decided by bits 25:21 of the sum,
+  // so the recursion holds one adder and a 2-bit select.
   logic [23:0]        delay;
   logic [10:0]        distribution;            // k and M of d
   logic signed [25:0] delay_sum;
   logic signed [25:0] distribution_sum;
+  logic               wrap_up;
+  logic               wrap_down;
+  logic [1:0]         delay_up;
+  logic [1:0]         delay_down;
   logic [23:0]        delay_next;
   logic [23:0]        distribution_next;
-  logic               delay_clamped;
+  logic               delay_wrapped;
   logic               distribution_clamped;
 
   assign delay_sum = $signed({2'b00, delay}) + 26'(frequency_copy);
   assign distribution_sum = $signed({2'b00, delay}) + 26'(frequency_ff);
-  assign delay_next = clamp_delay(delay_sum);
+
+  assign wrap_up = delay_sum[25] || (delay_sum[24:21] == 4'd0);
+  assign wrap_down = !delay_sum[25] && (delay_sum[24:21] >= 4'd5);
+  assign delay_up = delay_sum[23:22] + 2'd1;
+  assign delay_down = delay_sum[23:22] - 2'd1;
+  assign delay_next[21:0] = delay_sum[21:0];
+  assign delay_next[23:22] = wrap_up ? delay_up : wrap_down ? delay_down : delay_sum[23:22];
+  assign delay_wrapped = wrap_up || wrap_down;
+
   assign distribution_next = clamp_delay(distribution_sum);
-  assign delay_clamped = (delay_sum < 0) || (delay_sum > DELAY_MAX);
   assign distribution_clamped = (distribution_sum < 0) || (distribution_sum > DELAY_MAX);
 
   always_ff @(posedge clk) begin
@@ -177,19 +197,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (rst || !loop_enable) begin
-      clamp_high <= 1'b0;
-      clamp_low <= 1'b0;
-    end else if (read_valid) begin
-      clamp_high <= delay_sum > DELAY_MAX;
-      clamp_low <= delay_sum < 0;
-    end
-  end
-
-  always_ff @(posedge clk) begin
     if (rst) begin
       delay_limit <= 1'b0;
-    end else if (read_valid && (distribution_clamped || (loop_enable && delay_clamped))) begin
+    end else if (read_valid && (distribution_clamped || (loop_enable && delay_wrapped))) begin
       delay_limit <= 1'b1;
     end
   end
@@ -220,9 +230,13 @@
 
   // STEERING
   // One update per window, in the cycle after the write counter passes from 255
-  // to 0, so the idle counter before the first word starts none. The update
-  // takes four stages: distance, shifts, integral, word.
+  // to 0, so the idle counter before the first word starts none. The first 15
+  // windows after a reset start none either, to let the delay loop pull in
+  // before the synthesizer is steered. The update takes four stages: distance,
+  // shifts, integral, word.
   logic               last_position;
+  logic               steer_boundary;
+  logic [3:0]         steer_windows;           // boundaries since reset, up to 15
   logic               steer_event;
   logic [2:0]         steer_stage;
   logic signed [24:0] distance;
@@ -233,14 +247,19 @@
   logic signed [33:0] steer_total;
   logic signed [33:0] steer_shifted;
 
-  assign steer_event = (write_index[7:0] == 8'd0) && last_position;
+  assign steer_boundary = (write_index[7:0] == 8'd0) && last_position;
+  assign steer_event = steer_boundary && (steer_windows == STEER_SKIPPED);
 
   always_ff @(posedge clk) begin
     if (rst) begin
       last_position <= 1'b0;
+      steer_windows <= '0;
       steer_stage <= '0;
     end else begin
       last_position <= (write_index[7:0] == 8'hff);
+      if (steer_boundary && steer_windows != STEER_SKIPPED) begin
+        steer_windows <= steer_windows + 4'd1;
+      end
       steer_stage <= {steer_stage[1:0], steer_event};
     end
   end
