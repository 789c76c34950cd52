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
@@ -758,7 +774,7 @@
   logic [8:0]         ff_depth;
   logic [9:0]         ff_index;
   logic [1:0]         ff_window [1:2];
-  logic [7:0]         ff_position [1:2];
+  logic [7:0]         ff_position [1:1];
   logic [23:0]        ff_entry_phase [2];
   logic [23:0]        ff_entry_omega [2];
   logic [7:0]         ff_lookup [2];
@@ -791,22 +807,30 @@
   end
 
   // F1 table entry, F2 tone phases, advanced by OMEGA from the window's first word
-  logic        ff_first;
+  // A DEPTH change makes the index jump, and it can then pass a window's
+  // first word unseen. Wherever the index jumps to a position below 8, the
+  // phase is loaded again, from the entry advanced to that position, and the
+  // amplitude set is chosen again.
+  logic        ff_follows;                       // the index is the previous one plus one
+  logic        ff_load;
+  logic        ff_choose;
   logic [23:0] ff_phase [2];
 
+  assign ff_follows = ff_index == {ff_window[1], ff_position[1]} + 10'd1;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       ff_window[1] <= '0;
       ff_position[1] <= '0;
-      ff_first <= 1'b0;
+      ff_load <= 1'b0;
       ff_window[2] <= '0;
-      ff_position[2] <= '0;
+      ff_choose <= 1'b0;
     end else begin
       ff_window[1] <= ff_index[9:8];
       ff_position[1] <= ff_index[7:0];
-      ff_first <= ff_index[7:0] == 8'd0;
+      ff_load <= (ff_index[7:3] == 5'd0) && (ff_index[2:0] == 3'd0 || !ff_follows);
       ff_window[2] <= ff_window[1];
-      ff_position[2] <= ff_position[1];
+      ff_choose <= ff_load;
     end
   end
 
@@ -816,8 +840,8 @@
       ff_entry_omega[t] <= table_omega[ff_index[9:8]][t];
       if (rst) begin
         ff_phase[t] <= '0;
-      end else if (ff_first) begin
-        ff_phase[t] <= ff_entry_phase[t];
+      end else if (ff_load) begin
+        ff_phase[t] <= ff_entry_phase[t] + ff_entry_omega[t] * 24'(ff_position[1][2:0]);
       end else begin
         ff_phase[t] <= ff_phase[t] + ff_entry_omega[t];
       end
@@ -828,7 +852,7 @@
     assign ff_lookup[t] = ff_phase[t][23:16];
   end
 
-  // F3 tables and the amplitude set, chosen at the first word of the window.
+  // F3 tables and the amplitude set, chosen where the phase was loaded.
   // The choice sees the completion flags and the table as they are after
   // this edge, so an entry written now is taken through the bypass.
   always_comb begin
@@ -847,7 +871,7 @@
     );
   end
 
-  assign use_previous_next = (ff_position[2] == 8'd0) ? !complete_next[ff_window[2]] : use_previous;
+  assign use_previous_next = ff_choose ? !complete_next[ff_window[2]] : use_previous;
   assign ff_entry = ff_window[2] - 2'(use_previous_next);
   assign ff_bypass = commit && (commit_window == ff_entry);
 
