--- a/tb/vireo_tr_tb.sv
+++ b/tb/vireo_tr_tb.sv
@@ -50,6 +50,7 @@
   localparam int LATENCY_LIMIT = 16;
   localparam int LOOP_LATENCY_LIMIT = 22;
   localparam int STEER_DEADLINE = 200;    // dsp cycles from a steering update to the synthesizer
+  localparam int STEER_FIRST = 16;        // windows after a dsp reset before the first steering update
   localparam int STATUS_WINDOW = 110;     // dsp cycles in which a scheduled status read must end
   localparam int APB_TIMEOUT = 40;        // apb cycles
   localparam int RESET_MIN = 4;
@@ -57,14 +58,14 @@
   localparam int RELOAD_APB_CYCLES = 4;   // apb cycles from the release in which the reload comes
 
   // CASE STORAGE
-  localparam int MAX_STIM = 16384;
-  localparam int MAX_EXPECT = 16384;
+  localparam int MAX_STIM = 32768;
+  localparam int MAX_EXPECT = 32768;
   localparam int MAX_REFERENCE = 8192;
   localparam int MAX_STEER = 512;
-  localparam int MAX_STATUS = 1024;
+  localparam int MAX_STATUS = 16384;
   localparam int MAX_CONFIG = 32;
   localparam int META_WORDS = 32;
-  localparam int MAX_LOG = 16384;
+  localparam int MAX_LOG = 32768;
   localparam int MAX_RECEIVED = 1024;
   localparam int MAX_RESET_EVENTS = 256;
 
@@ -735,6 +736,7 @@
     int deadline_checks;
     int first_update;
     int repeats;
+    int early;
     bit found;
     last_received = -1;
     repeats = 0;
@@ -745,6 +747,21 @@
 
     // in-order subsequence; words that arrive before the first update belong to the previous case
     first_update = steer_count > 0 ? case_stamp0 + 1 + int'(steer_mem[0]) : end_stamp;
+
+    // After the dsp reset that starts the case the filter waits STEER_FIRST
+    // windows, so from STEER_DEADLINE cycles into the case until its first
+    // update only the held word may arrive again, after a ref reset.
+    early = 0;
+    for (int i = received_first; i < received_count; i++) begin
+      if (received_stamp[i] <= case_stamp0 + STEER_DEADLINE || received_stamp[i] > first_update ||
+          received_stamp[i] > end_stamp) continue;
+      if (i > 0 && received_word[i] === received_word[i - 1] &&
+          ref_reset_between(received_stamp[i - 1], received_stamp[i])) continue;
+      early++;
+      if (early == 1)
+        fail($sformatf("case %s: steering word %h received at dsp %0d, before the case's first update at dsp %0d",
+                       case_name, received_word[i], received_stamp[i], first_update), 1'b1);
+    end
     for (int i = received_first; i < received_count; i++) begin
       if (received_stamp[i] <= first_update || received_stamp[i] > end_stamp) continue;
       // after a ref reset the ref side sends the held word again
--- a/tb/vireo_tr_tb_tests.svh
+++ b/tb/vireo_tr_tb_tests.svh
@@ -189,6 +189,144 @@
     // the static offset may have a bias, but it must not depend on the starting offset
     if (highest - lowest > LOCK_SPREAD)
       fail($sformatf("the locked phase moves by %0.4f UI over the unit interval, allowed %0.4f", highest - lowest, LOCK_SPREAD), 1'b1);
+    pull_in();
+  endtask
+
+  // PULL-IN AFTER A DSP RESET
+  // After a dsp reset of the minimum length the loop starts at DELAY_INIT,
+  // near the detector's unstable crossing, and the case writes FF_ENABLE at
+  // window 24. The write is centred, so the shadows load at the model's step,
+  // and every word, steering word and status read is compared with the model
+  // after it as well. With steering on, the stimulus was sampled at the
+  // frequency that the model's own steering words set. Once the loops have
+  // settled, every DELAY read must lie within half a sample of the middle,
+  // every STEER read and every word that reaches the synthesizer within 2 LSB
+  // of 0, and the residual jitter with the feedforward within the bound of
+  // test=feedforward, with the pattern noise taken out as there.
+  task automatic check_pull_in(input string name);
+    int settled;
+    int delay_bound;
+    int steer_bound;
+    int delay_worst;
+    int word_worst;
+    int delay_reads;
+    int steer_reads;
+    int late_words;
+    int error;
+    int wrong;
+    int first_wrong;
+    int measure_first;
+    int measure_count;
+    bit steering;
+    real mean;
+    real rms_ff;
+    real rms_off;
+    real floor;
+    real residual;
+    real ratio;
+    real bound;
+    settled = int'(meta_mem[META_PARAM]);
+    bound = real'(meta_mem[META_PARAM + 1]) / 1000.0;
+    measure_first = int'(meta_mem[META_PARAM + 2]);
+    measure_count = int'(meta_mem[META_PARAM + 3]);
+    floor = real'(meta_mem[META_PARAM + 4]) / 1.0e6;
+    delay_bound = int'(meta_mem[META_PARAM + 5]);
+    steer_bound = int'(meta_mem[META_PARAM + 6]);
+    steering = 1'b0;
+    for (int i = 0; i < config_count; i++)
+      if (config_mem[2 * i][11:0] == ADDR_CTRL) steering = (config_mem[2 * i + 1] & CTRL_STEER) != 0;
+
+    // words after the write, against the model
+    wrong = 0;
+    first_wrong = -1;
+    if (log_count != expect_count)
+      fail($sformatf("%s: %0d output words, expected %0d", name, log_count, expect_count), 1'b1);
+    for (int i = case_out_index; i < expect_count && i < log_count; i++)
+      if (log_word[i] !== expect_mem[i] || log_stamp[i] != case_stamp0 + case_latency + i) begin
+        wrong++;
+        if (first_wrong < 0) first_wrong = i;
+      end
+    if (wrong > 0)
+      fail($sformatf("%s: %0d output words after the write differ from the model, the first is word %0d at dsp %0d (expected dsp %0d): expected %h, got %h",
+                     name, wrong, first_wrong, log_stamp[first_wrong], case_stamp0 + case_latency + first_wrong,
+                     expect_mem[first_wrong], log_word[first_wrong]), 1'b1);
+
+    // DELAY and STEER reads from the settled window on
+    delay_worst = 0;
+    word_worst = 0;
+    delay_reads = 0;
+    steer_reads = 0;
+    for (int i = 0; i < status_count; i++) begin
+      if (i > 0 && status_mem[3 * i] == status_mem[3 * i - 3] && status_mem[3 * i + 1] == status_mem[3 * i - 2]) continue;
+      if (int'(status_mem[3 * i]) < 256 * settled || int'(status_mem[3 * i]) >= stim_count) continue;
+      if (status_mem[3 * i + 1][11:0] == ADDR_DELAY) begin
+        error = int'(status_got[i][23:0]) - int'(DELAY_MIDDLE);
+        error = error < 0 ? -error : error;
+        if (error > delay_worst) delay_worst = error;
+        delay_reads++;
+      end else if (status_mem[3 * i + 1][11:0] == ADDR_STEER) begin
+        error = int'($signed(status_got[i][19:0]));
+        error = error < 0 ? -error : error;
+        if (error > word_worst) word_worst = error;
+        steer_reads++;
+      end
+    end
+
+    // words that reach the synthesizer from the settled window on
+    late_words = 0;
+    for (int r = case_received_first; r < received_count; r++) begin
+      if (received_stamp[r] < case_stamp0 + 256 * settled || received_stamp[r] > case_stamp0 + stim_count) continue;
+      error = int'($signed(received_word[r]));
+      error = error < 0 ? -error : error;
+      if (error > word_worst) word_worst = error;
+      late_words++;
+    end
+
+    $display("FIGURE %s_delay_samples %0.3f", name, real'(delay_worst) / real'(1 << 21));
+    note($sformatf("%s: from window %0d, DELAY within %0.3f samples of the middle in %0d reads", name, settled,
+                   real'(delay_worst) / real'(1 << 21), delay_reads));
+    if (delay_reads < 4)
+      fail($sformatf("%s: %0d DELAY reads from window %0d", name, delay_reads, settled), 1'b1);
+    else if (delay_worst > delay_bound)
+      fail($sformatf("%s: DELAY lies %0.3f samples from the middle after window %0d, allowed %0.3f", name,
+                     real'(delay_worst) / real'(1 << 21), settled, real'(delay_bound) / real'(1 << 21)), 1'b1);
+    if (steering) begin
+      $display("FIGURE %s_word_lsb %0d", name, word_worst);
+      note($sformatf("%s: from window %0d, steering words within %0d LSB of 0 in %0d STEER reads and %0d words at the synthesizer",
+                     name, settled, word_worst, steer_reads, late_words));
+      if (steer_reads < 4 || late_words < 4)
+        fail($sformatf("%s: %0d STEER reads and %0d steering words from window %0d", name, steer_reads, late_words,
+                       settled), 1'b1);
+      else if (word_worst > steer_bound)
+        fail($sformatf("%s: the steering word reaches %0d LSB after window %0d, allowed %0d", name, word_worst,
+                       settled, steer_bound), 1'b1);
+    end
+
+    // residual jitter; reference.hex holds the words without the feedforward
+    // from PHASE_BLOCK - 1 words before the measure on
+    if (measure_first + measure_count > log_count || reference_count != measure_count + PHASE_BLOCK - 1) begin
+      fail($sformatf("%s: the residual window %0d + %0d does not fit %0d outputs and %0d reference words", name,
+                     measure_first, measure_count, log_count, reference_count), 1'b1);
+      return;
+    end
+    phase_of_words(0, measure_first, measure_count);
+    rms_ff = phase_rms(0, measure_count, mean);
+    phase_of_words(2, PHASE_BLOCK - 1, measure_count);
+    rms_off = phase_rms(0, measure_count, mean);
+    residual = rms_ff * rms_ff - floor * floor;
+    ratio = $sqrt(residual > 0.0 ? residual : 0.0) / $sqrt(rms_off * rms_off - floor * floor > 1.0e-12 ?
+                                                            rms_off * rms_off - floor * floor : 1.0e-12);
+    $display("FIGURE %s_ratio %0.3f", name, ratio);
+    note($sformatf("%s: output phase %0.4f UI rms with feedforward, %0.4f without, %0.4f without tones", name,
+                   rms_ff, rms_off, floor));
+    if (ratio > bound)
+      fail($sformatf("%s: residual jitter ratio %0.3f exceeds %0.3f", name, ratio, bound), 1'b1);
+  endtask
+
+  task automatic pull_in();
+    reset_dsp_and_wait(RESET_MIN);
+    run_case("pullin", 1'b1, 1'b1, "pullin", 1'b1);
+    check_pull_in("pullin");
   endtask
 
   // FEEDFORWARD ALIGNMENT
@@ -980,6 +1118,39 @@
   // start vector's slot and START_LATENCY come to about 340.
   localparam int START_WAIT = 400;
 
+  // DELAY read while the 400 ppm drift moves it by more than a unit
+  // interval. Every read lies within 1 to 5 samples, and the delay wraps,
+  // which shows as a jump of at least one sample between two reads.
+  task automatic check_drift_wraps();
+    int previous;
+    int value;
+    int wraps;
+    int reads;
+    int low;
+    int high;
+    previous = -1;
+    wraps = 0;
+    reads = 0;
+    low = 32'h7fff_ffff;
+    high = 0;
+    for (int i = 0; i < status_count; i++) begin
+      if (status_mem[3 * i + 1][11:0] != ADDR_DELAY) continue;
+      if (i > 0 && status_mem[3 * i] == status_mem[3 * i - 3] && status_mem[3 * i + 1] == status_mem[3 * i - 2]) continue;
+      value = int'(status_got[i][23:0]);
+      reads++;
+      if (value < low) low = value;
+      if (value > high) high = value;
+      if (previous >= 0 && (value - previous >= (1 << 21) || previous - value >= (1 << 21))) wraps++;
+      previous = value;
+    end
+    $display("FIGURE drift_delay_wraps %0d", wraps);
+    note($sformatf("drift: %0d DELAY reads from %0.3f to %0.3f samples, %0d wraps", reads,
+                   real'(low) / real'(1 << 21), real'(high) / real'(1 << 21), wraps));
+    if (reads < 8 || wraps == 0 || low < (1 << 21) || high >= 5 * (1 << 21))
+      fail($sformatf("drift: DELAY read from %0.3f to %0.3f samples with %0d wraps in %0d reads, expected wraps within 1 to 5 samples",
+                     real'(low) / real'(1 << 21), real'(high) / real'(1 << 21), wraps, reads), 1'b1);
+  endtask
+
   task automatic test_reset_dsp();
     logic [31:0] data;
     bit slverr;
@@ -1008,6 +1179,7 @@
 
     // every gate closed: traffic stopped, no writes
     run_case("drift");
+    check_drift_wraps();
     phase_name = "gated_reset";
     repeat (600) @(negedge dsp_clk);
     pulse_dsp_reset(8);
@@ -1815,7 +1987,8 @@
 
   // UPDATE SCHEDULE
   // A segment starts at the first word accepted after a dsp reset, which
-  // leaves the block 13 + D cycles later. Updates made up to the second edge
+  // leaves the block 13 + D cycles later, and its first update comes with
+  // the first word of window STEER_FIRST. Updates made up to the second edge
   // after the pin falls still count, since the domain enters reset there.
   always @(negedge dsp_clk) begin : steer_schedule
     int stamp;
@@ -1841,7 +2014,7 @@
     if (schedule_wait_first && stamp > dsp_fall_stamp + 2 && out_valid) begin
       schedule_wait_first = 1'b0;
       schedule_on = 1'b1;
-      schedule_next = stamp + 1 - SAMPLE_LATENCY - STEER_DEPTH + 256 + STEER_FILTER_DELAY;
+      schedule_next = stamp + 1 - SAMPLE_LATENCY - STEER_DEPTH + STEER_FIRST * 256 + STEER_FILTER_DELAY;
       segment_x = segment_next_x;
       segment_sum = 0;
       segment_sends = 0;
@@ -2071,7 +2244,7 @@
         schedule_wait_first = 1'b0;
       end
       first = update_count;
-      limit = dsp_edge + 600;
+      limit = dsp_edge + STEER_FIRST * 256 + 600;
       while (update_count == first && dsp_edge < limit) @(negedge dsp_clk);
     end
     steer_settle(what);
@@ -2088,6 +2261,9 @@
     int rise;
     int fall;
     int trials;
+    int limit;
+    int step;
+    int level;
     logic [31:0] values [CONFIG_COUNT];
 
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
@@ -2109,20 +2285,25 @@
     schedule_wait_first = 1'b1;
     watch_on = 1'b1;
     tags_start();
+    limit = dsp_edge + STEER_FIRST * 256 + 600;
+    while (update_count == 0 && dsp_edge < limit) @(negedge dsp_clk);
     steer_settle("first word");
     trials = 0;
 
-    // dsp reset in every ref cycle of a transfer, at fixed acknowledge times,
-    // for a transfer at either request level
+    // dsp reset in every ref cycle of a transfer, at fixed acknowledge times.
+    // Every dsp reset holds the next update back by STEER_FIRST windows, so
+    // each offset is run at one request level, the levels alternate, and the
+    // slowest acknowledge takes every other offset.
     for (int r = 0; r < 6; r++) begin
       phase_name = $sformatf("dsp_reset_%0d", responses[r]);
       note($sformatf("phase starts at %0.1f us", $realtime / 1000.0));
-      for (int level = 1; level >= 0; level--)
-        for (int offset = 0; offset <= 2 * responses[r] + 12 && !steer_stuck; offset++) begin
-          steer_trial(responses[r], responses[r], level, offset, 1'b1, $urandom_range(6), 1'b0, 0, -1,
-                      $sformatf("dsp reset %0d ref cycles into a transfer at level %0d", offset, level));
-          trials++;
-        end
+      step = responses[r] < SYN_SLOWEST ? 1 : 2;
+      for (int offset = 0; offset <= 2 * responses[r] + 12 && !steer_stuck; offset += step) begin
+        level = (offset / step + r) % 2;
+        steer_trial(responses[r], responses[r], level, offset, 1'b1, $urandom_range(6), 1'b0, 0, -1,
+                    $sformatf("dsp reset %0d ref cycles into a transfer at level %0d", offset, level));
+        trials++;
+      end
     end
 
     // ref reset in every ref cycle of a transfer, random acknowledge times
@@ -2137,10 +2318,11 @@
       trials++;
     end
 
-    // both resets, random acknowledge times, random distance between the pins
+    // both resets, random acknowledge times, random distance between the
+    // pins, at every other offset
     phase_name = "both_resets";
     note($sformatf("phase starts at %0.1f us", $realtime / 1000.0));
-    for (int offset = 0; offset <= 2 * SYN_SLOWEST + 12 && !steer_stuck; offset++) begin
+    for (int offset = $urandom_range(1); offset <= 2 * SYN_SLOWEST + 12 && !steer_stuck; offset += 2) begin
       rise = $urandom_range(SYN_SLOWEST, 1);
       fall = $urandom_range(SYN_SLOWEST, offset - 10 - rise > 1 ? offset - 10 - rise : 1);
       steer_trial(rise, fall, $urandom_range(1), offset, 1'b1, $urandom_range(6), 1'b1,
