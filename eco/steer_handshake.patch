--- a/rtl/vtr_steer_sync.sv
+++ b/rtl/vtr_steer_sync.sv
@@ -2,6 +2,7 @@
 module vtr_steer_sync (
   input  logic        dsp_clk,
   input  logic        dsp_reset,
+  input  logic        dsp_reset_level,         // dsp_reset from a flop, for the ref side
   input  logic [19:0] word,                    // held by the source until its next strobe
   input  logic        word_valid,
 
@@ -49,8 +50,8 @@
     end
   end
 
-  // A dsp reset lowers the request. That cancels a transfer raised from
-  // level 0 and repeats the last one after a rest at level 1.
+  // A dsp reset lowers the request, and the ref side follows it while it
+  // sees the reset, so the reset cancels a transfer that is not yet loaded.
   always_ff @(posedge dsp_clk) begin
     if (dsp_reset) begin
       send_request <= 1'b0;
@@ -73,9 +74,12 @@
 
   handshake_state_t state;
   logic             request_ref;
+  logic             dsp_reset_ref;
   logic             ack_sampled;
   logic             transfer_seen;
   logic             load_word;
+  logic             handshake_done;
+  logic             restarted;                 // a dsp reset was seen during this transfer
 
   vtr_sync_cell u_request_sync (
     .clk(ref_clk),
@@ -83,22 +87,26 @@
     .q(request_ref)
   );
 
+  vtr_sync_cell u_dsp_reset_sync (
+    .clk(ref_clk),
+    .d(dsp_reset_level),
+    .q(dsp_reset_ref)
+  );
+
   // PORT REGISTER
   always_ff @(posedge ref_clk) begin
     ack_sampled <= steer_ack;
   end
 
   assign transfer_seen = request_ref != ref_acknowledge;
-  assign load_word = !ref_reset && state == IDLE && transfer_seen && !ack_sampled;
+  assign load_word = !ref_reset && !dsp_reset_ref && state == IDLE && transfer_seen && !ack_sampled;
+  assign handshake_done = !ref_reset && state == WAIT_ACK_LOW && !ack_sampled;
 
   // HANDSHAKE
-  // In reset the acknowledge follows its synchronizer, so a transfer that
-  // the reset interrupts counts as done and the next update sends anew.
   always_ff @(posedge ref_clk) begin
     if (ref_reset) begin
       state <= IDLE;
       steer_req <= 1'b0;
-      ref_acknowledge <= request_ref;
     end else begin
       case (state)
         IDLE: begin
@@ -118,7 +126,6 @@
         end
         WAIT_ACK_LOW: begin
           if (!ack_sampled) begin
-            ref_acknowledge <= request_ref;
             state <= IDLE;
           end
         end
@@ -129,6 +136,29 @@
     end
   end
 
+  // A dsp reset restarts the request levels. A transfer that it meets ends
+  // without an acknowledge, because the live request may by then belong to
+  // the first word after the reset, which must still be sent.
+  always_ff @(posedge ref_clk) begin
+    if (ref_reset || handshake_done) begin
+      restarted <= 1'b0;
+    end else if (dsp_reset_ref && state != IDLE) begin
+      restarted <= 1'b1;
+    end
+  end
+
+  // ACKNOWLEDGE
+  // A ref reset keeps the acknowledge, so a transfer that it interrupts is
+  // sent again once steer_ack is low. Only a dsp reset, which clears the
+  // request, makes the acknowledge follow it, at power-up too.
+  always_ff @(posedge ref_clk) begin
+    if (dsp_reset_ref) begin
+      ref_acknowledge <= request_ref;
+    end else if (handshake_done && !restarted) begin
+      ref_acknowledge <= request_ref;
+    end
+  end
+
   always_ff @(posedge ref_clk) begin
     if (load_word) begin
       steer_word <= held_word;
--- a/rtl/vtr_apb_regs.sv
+++ b/rtl/vtr_apb_regs.sv
@@ -15,6 +15,7 @@
   input  logic        dsp_clk,
   input  logic        dsp_reset,
   output logic        datapath_reset,
+  output logic        datapath_reset_level,       // registered copy for the steering crossing
   output logic        loop_enable,
   output logic        ff_enable,
   output logic        freq_track,
@@ -517,6 +518,7 @@
   end
 
   assign datapath_reset = dsp_reset || reload_hold;
+  assign datapath_reset_level = reload_hold;
 
   // STATUS SNAPSHOT
   logic status_request_dsp;
--- a/rtl/vireo_tr.sv
+++ b/rtl/vireo_tr.sv
@@ -38,6 +38,7 @@
   logic apb_reset;
   logic ref_reset;
   logic datapath_reset;                        // dsp reset until the shadows are loaded
+  logic datapath_reset_level;                  // the same from its flop, from the second edge
 
   vtr_reset_sync u_dsp_reset_sync (
     .clk(dsp_clk),
@@ -273,6 +274,7 @@
     .dsp_clk(dsp_clk),
     .dsp_reset(dsp_reset),
     .datapath_reset(datapath_reset),
+    .datapath_reset_level(datapath_reset_level),
     .loop_enable(loop_enable),
     .ff_enable(ff_enable),
     .freq_track(freq_track),
@@ -303,6 +305,7 @@
   vtr_steer_sync u_steer_sync (
     .dsp_clk(dsp_clk),
     .dsp_reset(datapath_reset),
+    .dsp_reset_level(datapath_reset_level),
     .word(steer_update),
     .word_valid(steer_update_valid),
     .ref_clk(ref_clk),
