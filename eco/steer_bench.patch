--- a/tb/vireo_tr_tb.sv
+++ b/tb/vireo_tr_tb.sv
@@ -593,6 +593,8 @@
   int syn_count = 0;
   int syn_delay_max = 4;       // ref cycles before each ack edge
   int syn_hold_until = 0;      // ref stamp before which ack does not fall
+  int syn_rise_next = 0;       // ref cycles before the next ack rise alone, 0 for random
+  int syn_fall_next = 0;       // the same for the next ack fall
   int received_count = 0;
   logic [19:0] received_word [MAX_RECEIVED];
   int received_stamp [MAX_RECEIVED];
@@ -605,6 +607,7 @@
   bit ref_reset_prev = 1'b1;
   bit ref_reset_recent = 1'b1;
   bit word_locked = 1'b0;      // from a request until the acknowledge falls
+  bit syn_ack_unrequested = 1'b0;  // steer_ack rose for a request that a ref reset withdrew
 
   always @(negedge ref_clk) begin : synthesizer
     int stamp;
@@ -617,7 +620,7 @@
       if (ref_reset_prev && steer_req)
         fail("steer_req high in a cycle that follows ref reset");
       if (!ref_reset_recent) begin
-        if (steer_req && !req_prev && (ack_hist[1] || ack_hist[2]))
+        if (steer_req && !req_prev && ((ack_hist[1] && !syn_ack_unrequested) || ack_hist[2]))
           fail("steer_req rose while steer_ack was high");
         if (!steer_req && req_prev && !ack_hist[1])
           fail("steer_req fell before steer_ack was high");
@@ -643,19 +646,24 @@
     case (syn_state)
       SYN_IDLE:
         if (steer_req) begin
-          syn_count = $urandom_range(syn_delay_max, 1) - 1;
+          if (syn_rise_next > 0) syn_count = syn_rise_next - 1;
+          else syn_count = $urandom_range(syn_delay_max, 1) - 1;
+          syn_rise_next = 0;
           syn_state = SYN_RISE;
         end
       SYN_RISE:
         if (syn_count == 0) begin
           steer_ack = 1'b1;
+          syn_ack_unrequested = !steer_req;
           syn_state = SYN_HIGH;
         end else begin
           syn_count--;
         end
       SYN_HIGH:
         if (!steer_req) begin
-          syn_count = $urandom_range(syn_delay_max, 1) - 1;
+          if (syn_fall_next > 0) syn_count = syn_fall_next - 1;
+          else syn_count = $urandom_range(syn_delay_max, 1) - 1;
+          syn_fall_next = 0;
           syn_state = SYN_FALL;
         end
       default:
@@ -677,6 +685,7 @@
     word_prev = steer_word;
     ref_reset_recent = reset_now || ref_reset_prev;
     ref_reset_prev = reset_now;
+    steer_watch_cycle();
   end
 
   // STEERING CHECKS
@@ -694,6 +703,16 @@
     return 1'b0;
   endfunction
 
+  // A ref reset whose pin fell before the rise at to_stamp, and after the
+  // rise at from_stamp or at most two ref cycles before it, while the
+  // synchronizer still passed the old level.
+  function automatic bit ref_reset_between(input int from_stamp, input int to_stamp);
+    for (int i = 0; i < ref_reset_count; i++)
+      if (ref_reset_from[i] + int'($ceil(2.0 * ref_period_ns / dsp_period_ns)) >= from_stamp &&
+          ref_reset_from[i] <= to_stamp) return 1'b1;
+    return 1'b0;
+  endfunction
+
   task automatic check_steering(input int received_first, input int end_stamp);
     int match;
     int last_index;
@@ -702,8 +721,10 @@
     int last_received;
     int deadline_checks;
     int first_update;
+    int repeats;
     bit found;
     last_received = -1;
+    repeats = 0;
     steer_matched = 0;
     match = 0;
     deadline_checks = 0;
@@ -713,6 +734,13 @@
     first_update = steer_count > 0 ? case_stamp0 + 1 + int'(steer_mem[0]) : end_stamp;
     for (int i = received_first; i < received_count; i++) begin
       if (received_stamp[i] <= first_update || received_stamp[i] > end_stamp) continue;
+      // after a ref reset the ref side sends the held word again
+      if (last_received >= 0 && received_word[i] === received_word[last_received] &&
+          ref_reset_between(received_stamp[last_received], received_stamp[i])) begin
+        repeats++;
+        last_received = i;
+        continue;
+      end
       found = 1'b0;
       while (match < steer_count) begin
         update_stamp = case_stamp0 + 1 + int'(steer_mem[2 * match]);
@@ -761,8 +789,8 @@
         fail($sformatf("case %s: the last received steering word %h is not the last produced %h",
                        case_name, received_word[last_received], steer_mem[2 * steer_count - 1][19:0]));
     end
-    note($sformatf("steering: %0d words produced, %0d received, %0d deadlines met",
-                   steer_count, steer_matched, deadline_checks));
+    note($sformatf("steering: %0d words produced, %0d received, %0d received again after a ref reset, %0d deadlines met",
+                   steer_count, steer_matched, repeats, deadline_checks));
   endtask
 
   // CASE RUNNER
@@ -1111,6 +1139,7 @@
       "reset_ref":    test_reset_ref();
       "reset_min":    test_reset_min();
       "collisions":   test_collisions();
+      "steer_resets": test_steer_resets();
       default:        fail({"unknown test ", test_name});
     endcase
     if (log_overflow) fail("the output log overflowed; a phase is too long for the bench storage");
--- a/tb/vireo_tr_tb_tests.svh
+++ b/tb/vireo_tr_tb_tests.svh
@@ -1137,3 +1137,424 @@
     if (steer_matched >= steer_count)
       fail($sformatf("slow synthesizer: all %0d steering words arrived, so no update met a pending transfer", steer_count), 1'b1);
   endtask
+
+  // STEERING AFTER RESETS
+  // The loop is off, so the accumulator holds DELAY_INIT and every steering
+  // word follows from the configuration: x = DELAY_INIT - 3 * 2^21, and SI
+  // grows by x >>> SKI in each window. The bench computes each word and the
+  // dsp edge at which the filter gives it. Every dsp reset starts a segment
+  // with a DELAY_INIT of the other sign, so that each word of the run names
+  // exactly one update.
+  localparam int STEER_BOUND = 6;          // ref edges from the last event to the rise with the newest word
+  localparam int STEER_FILTER_DELAY = 5;   // dsp edges from the sampling of a window's first word to its steering word
+  localparam int STEER_DEPTH = 1;
+  localparam int SYN_SLOWEST = 64;         // ref cycles before an acknowledge edge
+  localparam int MAX_UPDATES = 8192;
+
+  int update_count = 0;
+  int update_edge [MAX_UPDATES];          // dsp edge at which the filter gave the word
+  int update_ref [MAX_UPDATES];           // ref edges up to then
+  int update_segment [MAX_UPDATES];
+  logic [19:0] update_word [MAX_UPDATES];
+  int update_of_word [int];
+
+  int steer_skp = 0;
+  int steer_ski = 8;
+  int segment_count = 0;
+  int segment_sends = 0;                  // words of the running segment received
+  longint segment_x = 0;
+  longint segment_next_x = 0;
+  longint segment_sum = 0;
+  bit schedule_on = 1'b0;
+  bit schedule_wait_first = 1'b0;         // a segment starts with the next word accepted
+  int schedule_next = 0;
+
+  int dsp_fall_stamp = -100;              // dsp stamp at which dsp_rst_n last fell
+  int dsp_fall_ref = -100;                // ref edges by then
+  real dsp_fall_time = 0.0;
+  int ref_fall_ref = -100;                // ref stamp at which ref_rst_n last fell
+  real ref_release_time = 0.0;            // time of the edge at which the last ref reset ended
+  real dsp_rise_time = 0.0;
+  real ref_rise_time = 0.0;
+
+  always @(posedge dsp_clk) dsp_rise_time = $realtime;
+  always @(posedge ref_clk) ref_rise_time = $realtime;
+
+  function automatic longint saturate(input longint value, input int bits);
+    longint high;
+    high = (longint'(1) <<< (bits - 1)) - 1;
+    if (value > high) return high;
+    if (value < -high - 1) return -high - 1;
+    return value;
+  endfunction
+
+  function automatic logic [19:0] steering_word(input longint x, input longint sum);
+    return 20'(saturate((-((x >>> steer_skp) + sum)) >>> 8, 20));
+  endfunction
+
+  // A DELAY_INIT distance of the given sign whose first 64 words are new to the run.
+  function automatic longint pick_distance(input bit negative);
+    longint x;
+    longint sum;
+    bit clash;
+    x = 0;
+    for (int attempt = 0; attempt < 50; attempt++) begin
+      x = longint'($urandom_range(32'd2097152, 32'd262144));
+      if (negative) x = -x;
+      sum = 0;
+      clash = 1'b0;
+      for (int n = 0; n < 64; n++) begin
+        sum += x >>> steer_ski;
+        if (update_of_word.exists(int'(steering_word(x, sum)))) clash = 1'b1;
+      end
+      if (!clash) break;
+    end
+    return x;
+  endfunction
+
+  // UPDATE SCHEDULE
+  // A segment starts at the first word accepted after a dsp reset, which
+  // leaves the block 13 + D cycles later. Updates made up to the second edge
+  // after the pin falls still count, since the domain enters reset there.
+  always @(negedge dsp_clk) begin : steer_schedule
+    int stamp;
+    logic [19:0] word;
+    stamp = dsp_edge;
+    if (schedule_on && schedule_wait_first && stamp > dsp_fall_stamp + 2) schedule_on = 1'b0;
+    if (schedule_on && stamp == schedule_next) begin
+      segment_sum = saturate(segment_sum + (segment_x >>> steer_ski), 32);
+      word = steering_word(segment_x, segment_sum);
+      if (update_count < MAX_UPDATES) begin
+        update_edge[update_count] = stamp;
+        update_ref[update_count] = ref_edge - (ref_rise_time > dsp_rise_time ? 1 : 0);
+        update_segment[update_count] = segment_count;
+        update_word[update_count] = word;
+        update_of_word[int'(word)] = update_count;
+        update_count++;
+      end else begin
+        fail("the steering update table is full", 1'b1);
+        schedule_on = 1'b0;
+      end
+      schedule_next = stamp + 256;
+    end
+    if (schedule_wait_first && stamp > dsp_fall_stamp + 2 && out_valid) begin
+      schedule_wait_first = 1'b0;
+      schedule_on = 1'b1;
+      schedule_next = stamp + 1 - SAMPLE_LATENCY - STEER_DEPTH + 256 + STEER_FILTER_DELAY;
+      segment_x = segment_next_x;
+      segment_sum = 0;
+      segment_sends = 0;
+      segment_count++;
+    end
+  end
+
+  // HANDSHAKE WATCH
+  // Called by the synthesizer in every ref cycle, after it has driven
+  // steer_ack. Every rise must carry a word of the run that the filter has
+  // given, in order, and the same word twice in a row only after a reset.
+  // While the newest word has not been sent, the line is idle and no dsp
+  // reset has met the word, steer_req must rise with it by the STEER_BOUND-th
+  // edge after the last of: the filter edge, the last fall of steer_ack and
+  // the end of the last ref reset.
+  bit watch_on = 1'b0;
+  bit watch_no_repeat = 1'b0;             // both resets met so that nothing may be sent again
+  bit watch_req = 1'b0;
+  bit watch_ack = 1'b0;
+  bit watch_in_reset = 1'b1;
+  int watch_ack_fall = -100;
+  int watch_reset_end = -100;
+  int watch_last = -1;                    // update of the last word received
+  int watch_last_rise = -100;
+  int watch_late = -1;
+  int watch_rises = 0;
+  int watch_repeats_ref = 0;
+  int watch_repeats_dsp = 0;
+  int watch_delivered = 0;
+  int watch_worst = 0;
+  string steer_trial_name = "setup";
+
+  function automatic int steer_last_event(input int id, output string cause);
+    int last;
+    last = update_ref[id];
+    cause = "filter edge";
+    if (watch_ack_fall > last) begin
+      last = watch_ack_fall;
+      cause = "fall of steer_ack";
+    end
+    if (watch_reset_end > last) begin
+      last = watch_reset_end;
+      cause = "end of the ref reset";
+    end
+    return last;
+  endfunction
+
+  task automatic steer_receipt(input int newest);
+    int id;
+    int last_event;
+    string cause;
+    watch_rises++;
+    if (!update_of_word.exists(int'(steer_word))) begin
+      fail($sformatf("%s: steer_req rose with %h, which is no steering word of the run",
+                     steer_trial_name, steer_word));
+      return;
+    end
+    id = update_of_word[int'(steer_word)];
+    if (update_ref[id] >= ref_edge)
+      fail($sformatf("%s: steer_req rose with %h at ref edge %0d, before the filter gave it",
+                     steer_trial_name, steer_word, ref_edge));
+    if (id < watch_last) begin
+      fail($sformatf("%s: steer_req rose with %h (update %0d) after %h (update %0d), out of order",
+                     steer_trial_name, steer_word, id, update_word[watch_last], watch_last));
+    end else if (id == watch_last) begin
+      if (watch_no_repeat)
+        fail($sformatf("%s: %h was sent again after a ref reset that met a dsp reset",
+                       steer_trial_name, steer_word));
+      else if (ref_fall_ref + 2 >= watch_last_rise)
+        watch_repeats_ref++;
+      else if (dsp_fall_ref + 2 >= watch_last_rise)
+        watch_repeats_dsp++;
+      else
+        fail($sformatf("%s: %h was sent twice in a row without a reset between",
+                       steer_trial_name, steer_word));
+    end else begin
+      if (update_segment[id] == segment_count) segment_sends++;
+      if (id == newest && update_edge[id] > dsp_fall_stamp + 2) begin
+        watch_delivered++;
+        last_event = steer_last_event(id, cause);
+        if (ref_edge - last_event > watch_worst) watch_worst = ref_edge - last_event;
+      end
+    end
+    watch_last = id;
+    watch_last_rise = ref_edge;
+  endtask
+
+  task automatic steer_watch_cycle();
+    bit in_reset;
+    int newest;
+    int last_event;
+    string cause;
+    in_reset = !ref_sync_model[1];
+    if (watch_in_reset && !in_reset) watch_reset_end = ref_edge;
+    if (watch_ack && !steer_ack) watch_ack_fall = ref_edge;
+    newest = update_count - 1;
+    if (watch_on && steer_req && !watch_req) steer_receipt(newest);
+    if (watch_on && newest >= 0 && watch_last < newest && update_edge[newest] > dsp_fall_stamp + 2 &&
+        !steer_req && !steer_ack && !in_reset) begin
+      last_event = steer_last_event(newest, cause);
+      if (ref_edge >= last_event + STEER_BOUND && watch_late != newest) begin
+        watch_late = newest;
+        fail($sformatf("%s: steer_req did not rise with the newest word %h by ref edge %0d, %0d edges after the %s",
+                       steer_trial_name, update_word[newest], ref_edge, STEER_BOUND, cause));
+      end
+    end
+    watch_req = steer_req;
+    watch_ack = steer_ack;
+    watch_in_reset = in_reset;
+  endtask
+
+  // RESETS OF THE SWEEPS
+  task automatic steer_dsp_reset();
+    segment_next_x = pick_distance(segment_next_x > 0);
+    @(negedge dsp_clk);
+    dsp_rst_n = 1'b0;
+    dsp_fall_stamp = dsp_edge;
+    dsp_fall_ref = ref_edge;
+    dsp_fall_time = $realtime;
+    schedule_wait_first = 1'b1;
+    repeat (RESET_MIN) @(negedge dsp_clk);
+    dsp_rst_n = 1'b1;
+  endtask
+
+  task automatic steer_ref_reset();
+    @(negedge ref_clk);
+    ref_rst_n = 1'b0;
+    ref_fall_ref = ref_edge;
+    repeat (RESET_MIN) @(negedge ref_clk);
+    ref_rst_n = 1'b1;
+    ref_release_time = $realtime + 1.5 * ref_period_ns;
+  endtask
+
+  // The new segment's DELAY_INIT reaches the shadows by the reload or by
+  // its own transfer, either way long before the first update.
+  task automatic steer_segment_write();
+    apb_write(ADDR_DELAY_INIT, 32'(longint'(DELAY_MIDDLE) + segment_next_x));
+  endtask
+
+  // Waits for an update made while the handshake is idle and nothing waits,
+  // so that its transfer starts at the filter edge. level asks for the
+  // request level of that transfer (1 for an odd send of the segment, 0 for
+  // an even one, -1 for either).
+  bit steer_stuck = 1'b0;   // no update found the handshake idle, so the sweeps stop
+
+  task automatic steer_idle_update(input int level, output int id);
+    int seen;
+    int tries;
+    tries = 0;
+    id = -1;
+    while (tries < 40) begin
+      seen = update_count;
+      wait (update_count != seen);
+      id = update_count - 1;
+      tries++;
+      if (!steer_req && !steer_ack && ref_sync_model[1] &&
+          (id == 0 || watch_last == id - 1 || update_segment[id] != update_segment[id - 1]) &&
+          (level < 0 || (segment_sends + 1) % 2 == level)) return;
+    end
+    fail("no steering update found the handshake idle");
+    steer_stuck = 1'b1;
+    id = -1;
+  endtask
+
+  // Once the newest word has been received and the handshake is idle, the
+  // synthesizer holds the newest word, and STEER reads it.
+  task automatic steer_settle(input string what);
+    int limit;
+    int count;
+    logic [31:0] data;
+    bit slverr;
+    limit = ref_edge + 2 * SYN_SLOWEST + 80;
+    while (!(update_count > 0 && watch_last == update_count - 1 && !steer_req && !steer_ack) && ref_edge < limit)
+      @(negedge ref_clk);
+    if (ref_edge >= limit) begin
+      fail($sformatf("%s: the synthesizer holds %h, the newest word is %h", what,
+                     watch_last < 0 ? 20'h0 : update_word[watch_last], update_word[update_count - 1]));
+      return;
+    end
+    count = update_count;
+    apb_read(ADDR_STEER, data, slverr);
+    if (slverr)
+      fail($sformatf("%s: STEER read ended with apb_pslverr", what));
+    else if (update_count == count && data !== {12'h0, update_word[count - 1]})
+      fail($sformatf("%s: STEER reads %h, the newest word is %h", what, data, update_word[count - 1]));
+  endtask
+
+  // One transfer on an idle line with the given acknowledge times, and a
+  // dsp reset (with_dsp), a ref reset (with_ref) or both, offset ref cycles
+  // after the filter edge. The dsp pin falls dsp_shift dsp cycles after that
+  // ref cycle, the ref pin ref_shift ref cycles after it. hold >= 0 keeps
+  // steer_ack high until hold ref cycles after the ref reset ends.
+  task automatic steer_trial(input int rise, input int fall, input int level, input int offset,
+                             input bit with_dsp, input int dsp_shift,
+                             input bit with_ref, input int ref_shift, input int hold, input string what);
+    int id;
+    int first;
+    int limit;
+    int ref_wait;
+    steer_idle_update(level, id);
+    if (id < 0) return;
+    steer_trial_name = what;
+    syn_rise_next = rise;
+    syn_fall_next = fall;
+    ref_wait = offset + ref_shift < 0 ? 0 : offset + ref_shift;
+    if (with_ref && hold >= 0) syn_hold_until = ref_edge + ref_wait + 1 + RESET_MIN + hold;
+    fork
+      if (with_dsp) begin
+        repeat (offset) @(negedge ref_clk);
+        repeat (dsp_shift) @(negedge dsp_clk);
+        steer_dsp_reset();
+      end
+      if (with_ref) begin
+        repeat (ref_wait) @(negedge ref_clk);
+        steer_ref_reset();
+      end
+    join
+    // the ref side sees the dsp reset before its own reset ends
+    if (with_dsp && with_ref &&
+        ref_release_time >= dsp_fall_time + 8.0 * dsp_period_ns + 3.0 * ref_period_ns) watch_no_repeat = 1'b1;
+    if (with_dsp) begin
+      steer_segment_write();
+      limit = dsp_edge + 600;
+      while (schedule_wait_first && dsp_edge < limit) @(negedge dsp_clk);
+      if (schedule_wait_first) begin
+        fail($sformatf("%s: no word accepted after the dsp reset", what));
+        schedule_wait_first = 1'b0;
+      end
+      first = update_count;
+      limit = dsp_edge + 600;
+      while (update_count == first && dsp_edge < limit) @(negedge dsp_clk);
+    end
+    steer_settle(what);
+    syn_rise_next = 0;
+    syn_fall_next = 0;
+    syn_hold_until = 0;
+    watch_no_repeat = 1'b0;
+    log_clear();
+  endtask
+
+  task automatic test_steer_resets();
+    int seed;
+    int responses [6] = '{1, 3, 8, 16, 32, 64};
+    int rise;
+    int fall;
+    int trials;
+    logic [31:0] values [CONFIG_COUNT];
+
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    void'($urandom(seed));
+    steer_skp = $urandom_range(3);
+    steer_ski = $urandom_range(8, 6);
+    note($sformatf("seed %0d, SKP %0d, SKI %0d", seed, steer_skp, steer_ski));
+
+    // loop off, steering on, D 1, first segment from the first word
+    phase_name = "setup";
+    segment_next_x = pick_distance(1'b0);
+    default_config(values);
+    values[1] = STEER_DEPTH;
+    values[3] = (steer_ski << 8) | steer_skp;
+    values[4] = 32'(longint'(DELAY_MIDDLE) + segment_next_x);
+    write_config_table(values);
+    apb_write(ADDR_CTRL, CTRL_STEER);
+    dsp_fall_stamp = dsp_edge;
+    schedule_wait_first = 1'b1;
+    watch_on = 1'b1;
+    tags_start();
+    steer_settle("first word");
+    trials = 0;
+
+    // dsp reset in every ref cycle of a transfer, at fixed acknowledge times,
+    // for a transfer at either request level
+    for (int r = 0; r < 6; r++) begin
+      phase_name = $sformatf("dsp_reset_%0d", responses[r]);
+      note($sformatf("phase starts at %0.1f us", $realtime / 1000.0));
+      for (int level = 1; level >= 0; level--)
+        for (int offset = 0; offset <= 2 * responses[r] + 12 && !steer_stuck; offset++) begin
+          steer_trial(responses[r], responses[r], level, offset, 1'b1, $urandom_range(6), 1'b0, 0, -1,
+                      $sformatf("dsp reset %0d ref cycles into a transfer at level %0d", offset, level));
+          trials++;
+        end
+    end
+
+    // ref reset in every ref cycle of a transfer, random acknowledge times
+    phase_name = "ref_reset";
+    note($sformatf("phase starts at %0.1f us", $realtime / 1000.0));
+    for (int offset = 0; offset <= 2 * SYN_SLOWEST + 12 && !steer_stuck; offset++) begin
+      rise = $urandom_range(SYN_SLOWEST, 1);
+      fall = $urandom_range(SYN_SLOWEST, offset - 10 - rise > 1 ? offset - 10 - rise : 1);
+      steer_trial(rise, fall, -1, offset, 1'b0, 0, 1'b1, 0,
+                  $urandom_range(3) == 0 ? int'($urandom_range(6)) : -1,
+                  $sformatf("ref reset %0d ref cycles into a transfer", offset));
+      trials++;
+    end
+
+    // both resets, random acknowledge times, random distance between the pins
+    phase_name = "both_resets";
+    note($sformatf("phase starts at %0.1f us", $realtime / 1000.0));
+    for (int offset = 0; offset <= 2 * SYN_SLOWEST + 12 && !steer_stuck; offset++) begin
+      rise = $urandom_range(SYN_SLOWEST, 1);
+      fall = $urandom_range(SYN_SLOWEST, offset - 10 - rise > 1 ? offset - 10 - rise : 1);
+      steer_trial(rise, fall, $urandom_range(1), offset, 1'b1, $urandom_range(6), 1'b1,
+                  int'($urandom_range(16)) - 8, $urandom_range(3) == 0 ? int'($urandom_range(6)) : -1,
+                  $sformatf("both resets %0d ref cycles into a transfer", offset));
+      trials++;
+    end
+
+    phase_name = "end";
+    note($sformatf("phase starts at %0.1f us", $realtime / 1000.0));
+    steer_settle("end of the run");
+    tags_stop();
+    note($sformatf("%0d trials, %0d segments, %0d updates, %0d rises, %0d newest words sent, %0d sent again after a ref reset, %0d after a dsp reset",
+                   trials, segment_count, update_count, watch_rises, watch_delivered, watch_repeats_ref, watch_repeats_dsp));
+    $display("FIGURE steer_delivery_edges %0d", watch_worst);
+    if (watch_worst > STEER_BOUND)
+      fail($sformatf("the newest word was sent %0d ref edges after its last event, allowed %0d", watch_worst, STEER_BOUND), 1'b1);
+  endtask
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=reset_apb",
       "+test=reset_ref",
       "+test=reset_min",
-      "+test=collisions"
+      "+test=collisions",
+      "+test=steer_resets"
     ]
   },
   "spec": "doc/specification.rst",
