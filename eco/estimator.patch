--- a/rtl/vtr_jitter_estimator.sv
+++ b/rtl/vtr_jitter_estimator.sv
@@ -149,14 +149,23 @@
 
   // WRITE PASS CONTROL
   logic [WRITE_LENGTH:1] write_live;
+  logic [WRITE_LENGTH:1] start_mark;             // the slot that carries the start vector
   logic [WRITE_LENGTH:1] read_request;           // window w - 1 is to be read beside this record
   logic [9:0]            write_index [1:WRITE_LENGTH];
   logic signed [17:0]    write_x;
   logic signed [17:0]    write_y;
+  logic                  write_half;
+  logic                  record_live;
+  logic                  start_pending;
+  logic                  start_slot;
+
+  assign record_live = write_live[1] && (write_x != 18'sd0 || write_y != 18'sd0) && !start_mark[1];
+  assign start_slot = record_valid && start_pending;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       write_live <= '0;
+      start_mark <= '0;
       read_request <= '0;
       for (int s = 1; s <= WRITE_LENGTH; s++) begin
         write_index[s] <= '0;
@@ -167,10 +176,14 @@
       for (int s = 2; s <= WRITE_LENGTH; s++) begin
         read_request[s] <= read_request[s-1];
       end
-      write_live[2] <= write_live[1] && (write_x != 18'sd0 || write_y != 18'sd0);
+      write_live[2] <= record_live;
       for (int s = 3; s <= WRITE_LENGTH; s++) begin
         write_live[s] <= write_live[s-1];
       end
+      start_mark[1] <= start_slot;
+      for (int s = 2; s <= WRITE_LENGTH; s++) begin
+        start_mark[s] <= start_mark[s-1];
+      end
       write_index[1] <= record_index;
       for (int s = 2; s <= WRITE_LENGTH; s++) begin
         write_index[s] <= write_index[s-1];
@@ -178,6 +191,51 @@
     end
   end
 
+  // START VECTOR
+  // Live records 8 to 263 after reset are added up in E2, unturned, and the
+  // next valid record to enter E1 carries their mean in place of its own sums.
+  // The mean is turned from registers beside the record's path, so E1 gains
+  // only a select.
+  localparam logic [8:0] START_SKIPPED = 9'd7;
+  localparam logic [8:0] START_COUNT = 9'd263;
+
+  logic [8:0]         start_count;               // live records since reset
+  logic signed [24:0] start_x;
+  logic signed [24:0] start_y;
+  logic signed [16:0] mean_x;
+  logic signed [16:0] mean_y;
+  logic               mean_half;
+  logic signed [17:0] mean_x_turned;
+  logic signed [17:0] mean_y_turned;
+
+  assign mean_x = start_x[24:8];
+  assign mean_y = start_y[24:8];
+  assign mean_half = start_x[24];
+  assign mean_x_turned = mean_half ? -18'(mean_x) : 18'(mean_x);
+  assign mean_y_turned = mean_half ? -18'(mean_y) : 18'(mean_y);
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      start_count <= '0;
+      start_x <= '0;
+      start_y <= '0;
+      start_pending <= 1'b0;
+    end else begin
+      if (record_live && start_count != START_COUNT) begin
+        start_count <= start_count + 9'd1;
+        if (start_count >= START_SKIPPED) begin
+          start_x <= write_half ? start_x - 25'(write_x) : start_x + 25'(write_x);
+          start_y <= write_half ? start_y - 25'(write_y) : start_y + 25'(write_y);
+        end
+      end
+      if (start_slot) begin
+        start_pending <= 1'b0;
+      end else if (record_live && start_count == START_COUNT - 9'd1) begin
+        start_pending <= 1'b1;
+      end
+    end
+  end
+
   // WRITE PASS DATA
   logic write_clk;
 
@@ -194,7 +252,6 @@
   logic signed [16:0] sum_y;
   logic signed [17:0] sum_x_negated;
   logic signed [17:0] sum_y_negated;
-  logic               write_half;
 
   assign sum_x = 17'(signed'(record[15:0])) + 17'(signed'(record[47:32]));
   assign sum_y = 17'(signed'(record[31:16])) + 17'(signed'(record[63:48]));
@@ -202,9 +259,9 @@
   assign sum_y_negated = -18'(signed'(record[31:16])) - 18'(signed'(record[63:48]));
 
   always_ff @(posedge write_clk) begin
-    write_half <= sum_x[16];
-    write_x <= sum_x[16] ? sum_x_negated : 18'(sum_x);
-    write_y <= sum_x[16] ? sum_y_negated : 18'(sum_y);
+    write_half <= start_slot ? mean_half : sum_x[16];
+    write_x <= start_slot ? mean_x_turned : sum_x[16] ? sum_x_negated : 18'(sum_x);
+    write_y <= start_slot ? mean_y_turned : sum_x[16] ? sum_y_negated : 18'(sum_y);
   end
 
   // E2 to E14 residual angle
@@ -306,15 +363,15 @@
   end
 
   // C0 START
-  // C0 starts at the angle of the first record after reset that is not
-  // skipped, which is that record's residual, because every estimate is zero
-  // until then. That record and the four behind it were predicted before C0
-  // started, so they are left out of the window sums.
+  // C0 starts at the residual of the start vector's slot, which is the mean
+  // vector's angle, because every estimate is zero until then. The records up
+  // to it and the four behind it were predicted before C0 started, so they
+  // are left out of the window sums.
   logic         c0_started;
   logic         c0_start;
   logic [12:15] predict_started;
 
-  assign c0_start = write_live[WRITE_LENGTH] && !c0_started;
+  assign c0_start = start_mark[WRITE_LENGTH];
 
   always_ff @(posedge clk) begin
     if (rst) begin
