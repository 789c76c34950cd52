--- a/tb/vireo_tr_tb.sv
+++ b/tb/vireo_tr_tb.sv
@@ -80,6 +80,11 @@
   localparam int META_REFERENCE_FIRST = 8;
   localparam int META_PARAM = 9;          // 9 .. 15, by case kind
   localparam int META_RESET_STATUS = 16;  // 16 .. 24, status after a dsp reset, in STATUS_ADDR order
+  localparam int META_ORDER = 26;
+  localparam int META_WRITE = 28;         // case cycle of a configuration write during the case, 0 for none
+  localparam int META_WRITE_ADDR = 29;
+  localparam int META_WRITE_VALUE = 30;
+  localparam int META_VARIANTS = 31;      // variants of its load step in reference.hex
 
   // DUT PORTS
   logic         dsp_clk = 1'b0;
@@ -246,9 +251,17 @@
   int config_count = 0;
   int case_depth = 300;
 
-  task automatic load_case(input string name);
+  // Release 1.1's cases come from its model. The released RTL is run with
+  // release 1.0's cases for the runs that both releases have.
+`ifdef VTR_RELEASE_1_0_CASES
+  localparam string SHARED_CASES = "tests/cases/";
+`else
+  localparam string SHARED_CASES = "tests/cases_1_1/";
+`endif
+
+  task automatic load_case(input string name, input bit release_1_1 = 1'b0);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    folder = {release_1_1 ? "tests/cases_1_1/" : SHARED_CASES, name, "/"};
     case_name = name;
     for (int i = 0; i < META_WORDS; i++) meta_mem[i] = '0;
     $readmemh({folder, "meta.hex"}, meta_mem);
@@ -799,6 +812,17 @@
       apb_write(config_mem[2 * i][11:0], config_mem[2 * i + 1]);
   endtask
 
+  // A configuration write during the case starts at its case cycle, between
+  // the status reads, which never share the bus with it.
+  bit case_write_pending = 1'b0;
+
+  task automatic case_write(input int until_stamp);
+    if (!case_write_pending || case_stamp0 + int'(meta_mem[META_WRITE]) > until_stamp) return;
+    while (dsp_edge < case_stamp0 + int'(meta_mem[META_WRITE])) @(negedge dsp_clk);
+    apb_write(meta_mem[META_WRITE_ADDR][11:0], meta_mem[META_WRITE_VALUE]);
+    case_write_pending = 1'b0;
+  endtask
+
   task automatic status_schedule();
     int i;
     int issue;
@@ -809,6 +833,7 @@
     i = 0;
     while (i < status_count) begin
       issue = case_stamp0 + int'(status_mem[3 * i]);
+      case_write(issue);
       while (dsp_edge < issue) @(negedge dsp_clk);
       apb_read(status_mem[3 * i + 1][11:0], data, slverr);
       if (!slverr && apb_last_cycles < status_cycles_min) status_cycles_min = apb_last_cycles;
@@ -834,17 +859,60 @@
                        j - i > 1 ? " (or a later value of the read window)" : ""));
       i = j;
     end
+    case_write(32'h7fff_ffff);
   endtask
 
   int case_received_first = 0;
 
+  // The shadows load a fixed number of apb_clk edges after a write starts,
+  // and the write starts at the first falling edge of apb_clk after its case
+  // cycle. The case therefore starts so that this edge comes within one
+  // dsp_clk cycle, and the shadows load in the same case cycle in every run,
+  // give or take the one cycle by which the clock phases drift. A centred
+  // write also waits, up to about 91 apb_clk cycles, until that edge falls
+  // in the middle of its dsp_clk cycle, with the period that the clock
+  // shows, so that the load step no longer depends on where the case starts.
+  localparam real WRITE_PHASE_LOW = 0.4;
+  localparam real WRITE_PHASE_HIGH = 0.6;
+
+  task automatic align_case_write(input int write_cycle, input bit centred = 1'b0);
+    real apb_fall;
+    real dsp_fall;
+    real gap;
+    real period;
+    real fraction;
+    period = dsp_period_ns;
+    if (centred) begin
+      @(negedge dsp_clk);
+      dsp_fall = $realtime;
+      @(negedge dsp_clk);
+      period = $realtime - dsp_fall;
+    end
+    forever begin
+      @(negedge apb_clk);
+      apb_fall = $realtime;
+      @(negedge dsp_clk);
+      dsp_fall = $realtime;
+      // stim line 0 is driven at the second falling dsp_clk edge from here
+      gap = apb_fall - (dsp_fall + real'(write_cycle + 1) * period);
+      gap = gap - apb_period_ns * $floor(gap / apb_period_ns);
+      fraction = gap / period - $floor(gap / period);
+      if (!centred || (fraction >= WRITE_PHASE_LOW && fraction < WRITE_PHASE_HIGH)) break;
+    end
+    repeat (int'($floor(gap / period))) @(negedge dsp_clk);
+  endtask
+
   // Runs one case from a fresh dsp domain: configuration, readiness, traffic,
   // scheduled status reads, then the output and steering checks.
-  task automatic run_case(input string name, input bit check_steer = 1'b1);
-    load_case(name);
-    phase_name = name;
+  // A case with a configuration write is compared with expect.hex up to the
+  // write and checked on by its own run after that.
+  task automatic run_case(input string name, input bit check_steer = 1'b1, input bit release_1_1 = 1'b0,
+                          input string phase = "", input bit centred_write = 1'b0);
+    load_case(name, release_1_1);
+    phase_name = phase == "" ? name : phase;
     write_case_config();
     wait_dsp_ready();
+    if (meta_mem[META_WRITE] != 0) align_case_write(int'(meta_mem[META_WRITE]), centred_write);
     log_clear();
     case_latency = SAMPLE_LATENCY + case_depth;
     case_out_index = 0;
@@ -854,6 +922,8 @@
     source_pos = 0;
     case_running = 1'b1;
     case_stamp0 = dsp_edge;
+    case_write_pending = meta_mem[META_WRITE] != 0;
+    if (case_write_pending) case_cut = case_stamp0 + int'(meta_mem[META_WRITE]);
     source_mode = SOURCE_CASE;
     case_active = 1'b1;
     out_hold_armed = 1'b1;
@@ -1030,12 +1100,17 @@
     return $sqrt(sum / real'(count));
   endfunction
 
-  // ANGLE OF A SINGLE-WORD RECORD
-  // The look-ahead detector's record for the first valid word after a dsp
-  // reset, when its sliding sums hold that word alone, and the CORDIC angle
-  // that the estimator takes as its first C0.
+  // START VECTOR
+  // The look-ahead detector's record from its sliding sums over the valid
+  // words since a dsp reset, at most AHEAD_WORDS of them, and the CORDIC
+  // angle of the mean of live records 8 to 263, at which the estimator
+  // starts C0.
   localparam int AHEAD_TRIM = 2;
   localparam int AHEAD_SCALE = 1;
+  localparam int AHEAD_WORDS = 8;
+  localparam int START_SKIPPED = 7;       // live records left out of the start vector
+  localparam int START_RECORDS = 256;     // live records in it
+  localparam int START_SPACING = 2;       // lines from the last of them to the slot, at least
 
   function automatic int sample_of_input(input logic [127:0] word, input int lane, input int pol, input int part);
     logic signed [7:0] v;
@@ -1053,18 +1128,25 @@
     return int'($floor($atan(2.0 ** (-i)) / (2.0 * 3.14159265358979) * 65536.0 + 0.5));
   endfunction
 
-  function automatic logic [15:0] first_record_angle(input logic [127:0] word);
+  // x and y of the record, the two polarizations added
+  task automatic record_of_words(input logic [127:0] words [AHEAD_WORDS], input int count, output int x, output int y);
     int ur, ui, vr, vi;
-    int x, y, xn;
-    int angle;
+    logic [127:0] word;
     x = 0;
     y = 0;
     for (int p = 0; p < 2; p++) begin
-      // U = s0 - j s1 - s2 + j s3, V = s0 + j s1 - s2 - j s3
-      ur = sample_of_input(word, 0, p, 0) + sample_of_input(word, 1, p, 1) - sample_of_input(word, 2, p, 0) - sample_of_input(word, 3, p, 1);
-      ui = sample_of_input(word, 0, p, 1) - sample_of_input(word, 1, p, 0) - sample_of_input(word, 2, p, 1) + sample_of_input(word, 3, p, 0);
-      vr = sample_of_input(word, 0, p, 0) - sample_of_input(word, 1, p, 1) - sample_of_input(word, 2, p, 0) + sample_of_input(word, 3, p, 1);
-      vi = sample_of_input(word, 0, p, 1) + sample_of_input(word, 1, p, 0) - sample_of_input(word, 2, p, 1) - sample_of_input(word, 3, p, 0);
+      ur = 0;
+      ui = 0;
+      vr = 0;
+      vi = 0;
+      for (int n = 0; n < count; n++) begin
+        word = words[n];
+        // U = s0 - j s1 - s2 + j s3, V = s0 + j s1 - s2 - j s3
+        ur += sample_of_input(word, 0, p, 0) + sample_of_input(word, 1, p, 1) - sample_of_input(word, 2, p, 0) - sample_of_input(word, 3, p, 1);
+        ui += sample_of_input(word, 0, p, 1) - sample_of_input(word, 1, p, 0) - sample_of_input(word, 2, p, 1) + sample_of_input(word, 3, p, 0);
+        vr += sample_of_input(word, 0, p, 0) - sample_of_input(word, 1, p, 1) - sample_of_input(word, 2, p, 0) + sample_of_input(word, 3, p, 1);
+        vi += sample_of_input(word, 0, p, 1) + sample_of_input(word, 1, p, 0) - sample_of_input(word, 2, p, 1) - sample_of_input(word, 3, p, 0);
+      end
       ur = ur >>> AHEAD_TRIM;
       ui = ui >>> AHEAD_TRIM;
       vr = vr >>> AHEAD_TRIM;
@@ -1072,8 +1154,14 @@
       x += saturate16((ur * vr + ui * vi) >>> AHEAD_SCALE);
       y += saturate16((ui * vr - ur * vi) >>> AHEAD_SCALE);
     end
+  endtask
 
-    // CORDIC in vectoring mode
+  // CORDIC in vectoring mode
+  function automatic logic [15:0] record_angle(input int x_in, input int y_in);
+    int x, y, xn;
+    int angle;
+    x = x_in;
+    y = y_in;
     angle = 0;
     if (x < 0) begin
       x = -x;
@@ -1097,6 +1185,50 @@
     return 16'(angle);
   endfunction
 
+  // The slot that carries the mean into the CORDIC is the first valid line
+  // START_SPACING or more lines after the last record of the vector. Sums are
+  // kept in a ring of the newest AHEAD_WORDS words, so the order of the words
+  // in it does not matter.
+  task automatic start_vector(input logic [128:0] lines [], output logic [15:0] angle, output int slot,
+                              output bit found);
+    logic [127:0] ring [AHEAD_WORDS];
+    int valid;
+    int live;
+    int last;
+    int x;
+    int y;
+    int sum_x;
+    int sum_y;
+    valid = 0;
+    live = 0;
+    last = -1;
+    sum_x = 0;
+    sum_y = 0;
+    found = 1'b0;
+    angle = '0;
+    slot = -1;
+    for (int line = 0; line < lines.size(); line++) begin
+      if (!lines[line][128]) continue;
+      if (last >= 0) begin
+        if (line < last + START_SPACING) continue;
+        angle = record_angle(sum_x >>> 8, sum_y >>> 8);
+        slot = line;
+        found = 1'b1;
+        return;
+      end
+      ring[valid % AHEAD_WORDS] = lines[line][127:0];
+      valid++;
+      record_of_words(ring, valid < AHEAD_WORDS ? valid : AHEAD_WORDS, x, y);
+      if (x == 0 && y == 0) continue;
+      live++;
+      if (live > START_SKIPPED) begin
+        sum_x += x;
+        sum_y += y;
+      end
+      if (live == START_SKIPPED + START_RECORDS) last = line;
+    end
+  endtask
+
   `include "vireo_tr_tb_tests.svh"
 
   // MAIN
--- a/tb/vireo_tr_tb_tests.svh
+++ b/tb/vireo_tr_tb_tests.svh
@@ -216,12 +216,13 @@
           break;
         end
       note($sformatf("%s: D %0d, the feedforward first changes output word %0d", names[c], case_depth, first_diff));
-      if (aligned && (first_diff < 0 || first_diff >= 256))
-        fail($sformatf("%s: D %0d is in the aligned range, but window 0 is not corrected (first change at word %0d)",
-                       names[c], case_depth, first_diff));
-      if (!aligned && (first_diff < 256 || first_diff >= 512))
-        fail($sformatf("%s: D %0d is below the range, so the correction should start one window late, in window 1 (first change at word %0d)",
-                       names[c], case_depth, first_diff));
+      // The fit starts in window 1, so window 0's estimate is zero.
+      if (aligned && (first_diff < 256 || first_diff >= 512))
+        fail($sformatf("%s: D %0d is in the aligned range, so the correction should start in window 1, the first fitted window (first change at word %0d)",
+                       names[c], case_depth, first_diff), 1'b1);
+      if (!aligned && (first_diff < 512 || first_diff >= 768))
+        fail($sformatf("%s: D %0d is below the range, so the correction should start one window late, in window 2 (first change at word %0d)",
+                       names[c], case_depth, first_diff), 1'b1);
       measure_first = int'(meta_mem[META_PARAM + 2]);
       measure_count = int'(meta_mem[META_PARAM + 3]);
       if (measure_first + measure_count > log_count || measure_first < PHASE_BLOCK || measure_count < 64) begin
@@ -245,6 +246,581 @@
       if (aligned && ratio > bound)
         fail($sformatf("%s: residual jitter ratio %0.3f exceeds %0.3f", names[c], ratio, bound));
     end
+    estimator_start();
+    depth_jumps();
+  endtask
+
+  // ESTIMATOR START
+  // After a dsp reset of the minimum length the loop runs for 24 windows
+  // before the case turns the feedforward on. PHASE must start at the angle
+  // of the start vector, and the residual jitter over five windows with the
+  // feedforward is held to the bound of the aligned cases. No amplitude may
+  // sit at the 16-bit limit, where a fit that started far from the static
+  // phase settles. The words after the write are not compared with the model,
+  // because the loop carries the cycle in which the shadows load into every
+  // later word. Status reads are compared in every window.
+  localparam int START_LATENCY = 23;      // edges from the slot's word to C0, at most L_EST
+  localparam int UPDATE_EDGE = 22;        // edges from a window's last word to its update of C0
+
+  // PHASE reads 0 while C0 has not started, and the start vector's angle from
+  // the start to the update of the slot's window. A read that may meet either
+  // edge is not judged here.
+  task automatic check_start_phase();
+    logic [128:0] lines [];
+    logic [15:0] expected;
+    bit found;
+    int slot;
+    int index;
+    int count;
+    int update;
+    int issue;
+    int reads_before;
+    int reads_after;
+    lines = new [stim_count < 1024 ? stim_count : 1024];
+    for (int line = 0; line < lines.size(); line++) lines[line] = stim_mem[line];
+    start_vector(lines, expected, slot, found);
+    if (!found) begin
+      fail($sformatf("%s: the first %0d lines hold no start vector", case_name, lines.size()));
+      return;
+    end
+
+    // the update of the slot's window
+    index = 0;
+    for (int line = 0; line < slot; line++) index += stim_mem[line][128];
+    update = 32'h7fff_ffff;
+    count = 0;
+    for (int line = 0; line < stim_count; line++) begin
+      if (!stim_mem[line][128]) continue;
+      if (count == 256 * (index / 256 + 1) - 1) begin
+        update = line + UPDATE_EDGE;
+        break;
+      end
+      count++;
+    end
+    note($sformatf("%s: start vector angle %h, carried by stim line %0d (word %0d)", case_name, expected, slot, index));
+
+    reads_before = 0;
+    reads_after = 0;
+    for (int i = 0; i < status_count; i++) begin
+      if (status_mem[3 * i + 1][11:0] != ADDR_PHASE) continue;
+      issue = int'(status_mem[3 * i]);
+      if (issue + STATUS_WINDOW < slot) begin
+        reads_before++;
+        if (status_got[i][15:0] !== 16'h0)
+          fail($sformatf("%s: PHASE reads %h at case cycle %0d, before the start vector reaches the estimator on stim line %0d, expected 0",
+                         case_name, status_got[i][15:0], issue, slot), 1'b1);
+      end else if (issue >= slot + START_LATENCY && issue + STATUS_WINDOW < update) begin
+        reads_after++;
+        note($sformatf("%s: PHASE %h at case cycle %0d", case_name, status_got[i][15:0], issue));
+        if (status_got[i][15:0] !== expected)
+          fail($sformatf("%s: PHASE reads %h at case cycle %0d, expected %h, the angle of the start vector carried by stim line %0d",
+                         case_name, status_got[i][15:0], issue, expected, slot), 1'b1);
+      end
+    end
+    if (reads_before == 0 || reads_after == 0)
+      fail($sformatf("%s: the case reads PHASE %0d times before the start and %0d times after it", case_name, reads_before,
+                     reads_after));
+  endtask
+
+  // The largest amplitude component that the case reads, and none at the limit
+  task automatic check_amplitude_limit();
+    logic signed [15:0] part;
+    int peak;
+    int limited;
+    int first;
+    peak = 0;
+    limited = 0;
+    first = -1;
+    for (int i = 0; i < status_count; i++) begin
+      if (status_mem[3 * i + 1][11:0] != ADDR_TONE1_AMP && status_mem[3 * i + 1][11:0] != ADDR_TONE2_AMP) continue;
+      for (int half = 0; half < 2; half++) begin
+        part = status_got[i][16 * half +: 16];
+        if (part == 16'sh7fff || part == -16'sh8000) begin
+          limited++;
+          if (first < 0) first = i;
+        end
+        if ((part < 0 ? -int'(part) : int'(part)) > peak) peak = part < 0 ? -int'(part) : int'(part);
+      end
+    end
+    $display("FIGURE %s_amplitude_peak %0d", case_name, peak);
+    if (limited > 0)
+      fail($sformatf("%s: %0d amplitude reads hold a component at the 16-bit limit, the first %h of %03h at case cycle %0d",
+                     case_name, limited, status_got[first], status_mem[3 * first + 1][11:0], status_mem[3 * first]),
+           1'b1);
+  endtask
+
+  task automatic estimator_start();
+    string names [3] = '{"ff_start_5mhz", "ff_start_3mhz", "ff_start_far"};
+    int measure_first;
+    int measure_count;
+    real mean;
+    real rms_ff;
+    real rms_off;
+    real floor;
+    real residual;
+    real ratio;
+    real bound;
+    for (int c = 0; c < 3; c++) begin
+      reset_dsp_and_wait(RESET_MIN);
+      run_case(names[c], 1'b1, 1'b1);
+      check_start_phase();
+      check_amplitude_limit();
+      bound = real'(meta_mem[META_PARAM]) / 1000.0;
+      measure_first = int'(meta_mem[META_PARAM + 1]);
+      measure_count = int'(meta_mem[META_PARAM + 2]);
+      floor = real'(meta_mem[META_PARAM + 3]) / 1.0e6;
+      if (measure_first + measure_count > log_count || measure_first + measure_count > reference_count) begin
+        fail($sformatf("%s: the residual window %0d + %0d lies outside the %0d outputs", names[c],
+                       measure_first, measure_count, log_count));
+        continue;
+      end
+      phase_of_words(0, measure_first, measure_count);
+      rms_ff = phase_rms(0, measure_count, mean);
+      phase_of_words(2, measure_first, measure_count);
+      rms_off = phase_rms(0, measure_count, mean);
+      residual = rms_ff * rms_ff - floor * floor;
+      ratio = $sqrt(residual > 0.0 ? residual : 0.0) / $sqrt(rms_off * rms_off - floor * floor > 1.0e-12 ?
+                                                              rms_off * rms_off - floor * floor : 1.0e-12);
+      $display("FIGURE %s_ratio %0.3f", names[c], ratio);
+      note($sformatf("%s: output phase %0.4f UI rms with feedforward, %0.4f without, %0.4f without tones",
+                     names[c], rms_ff, rms_off, floor));
+      if (ratio > bound)
+        fail($sformatf("%s: residual jitter ratio %0.3f exceeds %0.3f", names[c], ratio, bound), 1'b1);
+    end
+
+    // gaps among the first words, which the sums do not count
+    reset_dsp_and_wait(RESET_MIN);
+    run_case("ff_start_gaps", 1'b1, 1'b1);
+    check_start_phase();
+  endtask
+
+  // DEPTH JUMPS
+  // DEPTH is written while words flow. The read address takes the new value
+  // DEPTH_LAG edges after the first edge at which the shadow holds it, which
+  // is the eighth edge after the shadow loads. The write is centred, so the
+  // shadow loads at the model's load step, and the bench finds the jump from
+  // the words themselves and holds it to that cycle. The words around the write
+  // are compared with the variant of the load step that the pins show, and
+  // with expect.hex before and after them. Without gaps every word leaves
+  // 13 + D cycles after it arrived, so the outputs run on without a gap at the
+  // new depth. The first window whose start the delayed stream reaches after
+  // the jump must then take its own term from its first word on.
+  localparam int DEPTH_LAG = 7;
+  localparam int D_MIN = 279;
+  localparam int SET_COMPLETE = 280;      // edges from a window's first word to its complete estimate, 255 + L_EST
+  localparam int JUMP_LANDINGS = 7;       // every landing from 1 to 7 words before a window start is seen
+  localparam int JUMP_CASES = 7;
+  localparam int JUMP_EARLY = 4;          // jump cycles searched before the load step
+  localparam int JUMP_LATE = 12;          // and after it
+  localparam real PI = 3.141592653589793;
+
+  function automatic int tone_cosine(input int entry);
+    return int'($floor(127.0 * $cos(2.0 * PI * real'(entry) / 256.0) + 0.5));
+  endfunction
+
+  function automatic int feedforward_term(input logic [23:0] omega1, input logic [23:0] omega2, input int index,
+                                          input logic [31:0] amp1, input logic [31:0] amp2);
+    longint phase;
+    int entry;
+    int total;
+    longint shifted;
+    total = 0;
+    for (int t = 0; t < 2; t++) begin
+      phase = (longint'(index) * longint'(t == 0 ? omega1 : omega2)) & 64'hFF_FFFF;
+      entry = int'(phase >> 16);
+      total += int'($signed(t == 0 ? amp1[15:0] : amp2[15:0])) * tone_cosine(entry);
+      total += int'($signed(t == 0 ? amp1[31:16] : amp2[31:16])) * tone_cosine((entry - 64) & 255);
+    end
+    shifted = -(longint'(total >>> 7) <<< 6);
+    if (shifted > 64'sd8388607) return 8388607;
+    if (shifted < -64'sd8388608) return -8388608;
+    return int'(shifted);
+  endfunction
+
+  // Farrow stages of the specification, 4 times the real coefficients
+  function automatic int farrow_sample(input int x0, input int x1, input int x2, input int x3, input int mu,
+                                       input int order);
+    int c [5];
+    int a;
+    c[0] = 4 * x1;
+    if (order == 2) begin
+      c[1] = 2 * (-x0 - x1 + 3 * x2 - x3);
+      c[2] = 2 * (x0 - x1 - x2 + x3);
+    end else begin
+      c[1] = 2 * (x2 - x0);
+      c[2] = order == 3 ? 4 * x0 - 10 * x1 + 8 * x2 - 2 * x3 : 5 * x0 - 11 * x1 + 7 * x2 - x3;
+      c[3] = order == 3 ? -2 * x0 + 6 * x1 - 6 * x2 + 2 * x3 : -4 * x0 + 8 * x1 - 4 * x2;
+      c[4] = x0 - x1 - x2 + x3;
+    end
+    a = (c[order] * mu) >>> 6;
+    for (int i = order - 1; i >= 1; i--) a = ((a + 4 * c[i]) * mu) >>> 8;
+    a = (a + 4 * c[0] + 2) >>> 2;
+    return a > 511 ? 511 : (a < -512 ? -512 : a);
+  endfunction
+
+  function automatic logic [159:0] farrow_word(input logic [127:0] w0, input logic [127:0] w1, input logic [127:0] w2,
+                                               input int k, input int mu, input int order);
+    logic [159:0] word;
+    logic [127:0] source;
+    int s [12];
+    for (int channel = 0; channel < 4; channel++) begin
+      for (int m = 0; m < 12; m++) begin
+        source = m < 4 ? w0 : (m < 8 ? w1 : w2);
+        s[m] = sample_of_input(source, m % 4, channel / 2, channel % 2);
+      end
+      for (int lane = 0; lane < 4; lane++)
+        word[40 * lane + 10 * channel +: 10] = 10'(farrow_sample(s[k + lane], s[k + lane + 1], s[k + lane + 2],
+                                                                  s[k + lane + 3], mu, order));
+    end
+    return word;
+  endfunction
+
+  // k and M at which an output word interpolates the input words of three
+  // stim lines, k -1 if there are none
+  task automatic find_interpolation(input logic [159:0] word, input int line0, input int line1, input int line2,
+                                    input int order, output int k_found, output int mu_found);
+    int s [4][12];
+    bit same;
+    k_found = -1;
+    mu_found = -1;
+    if (line0 < 0 || line1 < 0 || line2 < 0 || line0 >= stim_count || line1 >= stim_count || line2 >= stim_count)
+      return;
+    for (int channel = 0; channel < 4; channel++)
+      for (int m = 0; m < 12; m++)
+        s[channel][m] = sample_of_input(stim_mem[m < 4 ? line0 : (m < 8 ? line1 : line2)][127:0], m % 4,
+                                        channel / 2, channel % 2);
+    for (int k = 0; k < 6; k++)
+      for (int mu = 0; mu < 256; mu++) begin
+        same = 1'b1;
+        for (int channel = 0; channel < 4 && same; channel++)
+          for (int lane = 0; lane < 4 && same; lane++)
+            same = word[40 * lane + 10 * channel +: 10] ==
+                   10'(farrow_sample(s[channel][k + lane], s[channel][k + lane + 1], s[channel][k + lane + 2],
+                                     s[channel][k + lane + 3], mu, order));
+        if (same) begin
+          k_found = k;
+          mu_found = mu;
+          return;
+        end
+      end
+  endtask
+
+  // READ POINTER JUMP
+  // read_index after case cycle s is the stim line s - 1 - D, and the word
+  // that it loads at s leaves as W1 at case_stamp0 + s + SAMPLE_LATENCY, with
+  // the words loaded at s - 1 and s + 1 as W0 and W2. For a jump at case
+  // cycle e, every output word read from first to last must interpolate its
+  // three words at some k and M, which are searched because the term is free
+  // around a jump. The result for each window is kept for the next jump.
+  function automatic int read_line(input int s, input int jump, input int depth_before, input int depth_after);
+    return s - 1 - (s < jump ? depth_before : depth_after);
+  endfunction
+
+  int jump_seen [int];                    // 1 + k of a window that was searched, 0 for none found
+
+  task automatic jump_explains(input int jump, input int first, input int last, input int depth_before,
+                               input int depth_after, input int order, output bit explained, output int unexplained);
+    int li;
+    int lines [3];
+    int key;
+    int k;
+    int mu;
+    explained = 1'b1;
+    unexplained = -1;
+    for (int s = first; s <= last; s++) begin
+      for (int w = 0; w < 3; w++) lines[w] = read_line(s - 1 + w, jump, depth_before, depth_after);
+      li = log_index_after(case_stamp0 + s + SAMPLE_LATENCY - 1);
+      if (li >= log_count || log_stamp[li] != case_stamp0 + s + SAMPLE_LATENCY) begin
+        explained = 1'b0;
+        unexplained = s;
+        return;
+      end
+      // the window at s is told by how many of its words are read at the new depth
+      key = 4 * (s - first) + (s - 1 >= jump ? 1 : 0) + (s >= jump ? 1 : 0) + (s + 1 >= jump ? 1 : 0);
+      if (!jump_seen.exists(key)) begin
+        find_interpolation(log_word[li][159:0], lines[0], lines[1], lines[2], order, k, mu);
+        jump_seen[key] = k + 1;
+      end
+      if (jump_seen[key] == 0) begin
+        explained = 1'b0;
+        unexplained = s;
+        return;
+      end
+    end
+  endtask
+
+  // The jump cycle that explains every word read from load - JUMP_EARLY - 2
+  // to load + DEPTH_LAG + JUMP_LATE + 2, -1 for none and -2 for more than one.
+  task automatic find_jump(input int load, input int depth_before, input int depth_after, input int order,
+                           output int jump, output int first_unexplained);
+    bit explained;
+    int unexplained;
+    jump_seen.delete();
+    jump = -1;
+    first_unexplained = -1;
+    for (int e = load - JUMP_EARLY; e <= load + DEPTH_LAG + JUMP_LATE; e++) begin
+      jump_explains(e, load - JUMP_EARLY - 2, load + DEPTH_LAG + JUMP_LATE + 2, depth_before, depth_after, order,
+                    explained, unexplained);
+      if (explained) begin
+        if (jump != -1) begin
+          jump = -2;
+          return;
+        end
+        jump = e;
+      end else if (unexplained > first_unexplained) begin
+        first_unexplained = unexplained;
+      end
+    end
+  endtask
+
+  int jump_words_before;                  // from the landing to the first window start after it, -1 for no jump
+
+  task automatic check_depth_jump();
+    int first;
+    int span;
+    int variants;
+    int depth_before;
+    int depth_after;
+    int order;
+    int load;
+    int jump;
+    int landing;
+    int target;
+    int unexplained;
+    int best;
+    int best_length;
+    int length;
+    int wrong;
+    int first_wrong;
+    int last_line;
+    int start_index;
+    variants = int'(meta_mem[META_VARIANTS]);
+    first = int'(meta_mem[META_REFERENCE_FIRST]);
+    depth_before = case_depth;
+    depth_after = int'(meta_mem[META_WRITE_VALUE]);
+    order = int'(meta_mem[META_ORDER]);
+    load = int'(meta_mem[META_PARAM + 1]);
+    jump_words_before = -1;
+    if (variants < 1 || reference_count % variants != 0 || log_count < first) begin
+      fail($sformatf("%s: %0d variants of %0d words do not fit the %0d outputs", case_name, variants,
+                     reference_count, log_count));
+      return;
+    end
+    span = reference_count / variants;
+
+    // from the write to the variants
+    for (int i = case_out_index; i < first; i++)
+      if (log_word[i] !== expect_mem[i])
+        fail($sformatf("%s: output word %0d between the write and the variants: expected %h, got %h", case_name, i, expect_mem[i],
+                       log_word[i]));
+
+    // the jump that the words show, against the interface's cycle
+    find_jump(load, depth_before, depth_after, order, jump, unexplained);
+    if (jump == -2) begin
+      fail($sformatf("%s: more than one jump cycle explains the words around the write", case_name), 1'b1);
+      return;
+    end
+    if (jump == -1) begin
+      fail($sformatf("%s: no single jump of the read pointer from DEPTH %0d to %0d explains the words around the write, the word read at case cycle %0d is the last one that fits",
+                     case_name, depth_before, depth_after, unexplained - 1), 1'b1);
+      return;
+    end
+    landing = jump - 1 - depth_after;
+    target = (landing + 255) / 256;
+    note($sformatf("%s: the read pointer jumps at case cycle %0d, %0d after load step 0, from stim line %0d to %0d, %0d words before window %0d",
+                   case_name, jump, jump - load, jump - 2 - depth_before, landing, 256 * target - landing, target));
+    if (jump - load != DEPTH_LAG)
+      fail($sformatf("%s: the read pointer jumps %0d cycles after the first cycle at which the shadow holds DEPTH %0d (load step 0), expected %0d",
+                     case_name, jump - load, depth_after, DEPTH_LAG), 1'b1);
+
+    // the load step that the pins show
+    best = -1;
+    best_length = -1;
+    for (int v = 0; v < variants; v++) begin
+      length = 0;
+      while (length < span && first + length < log_count && log_word[first + length] === reference_mem[v * span + length])
+        length++;
+      if (length > best_length) begin
+        best = v;
+        best_length = length;
+      end
+    end
+    if (best_length < span) begin
+      fail($sformatf("%s: output word %0d matches no load step of the write: expected %h (load step %0d), got %h",
+                     case_name, first + best_length, reference_mem[best * span + best_length],
+                     best - variants / 2, log_word[first + best_length]), 1'b1);
+    end else begin
+      note($sformatf("%s: the words of the jump match load step %0d of the write, of %0d to %0d", case_name,
+                     best - variants / 2, -(variants / 2), variants / 2));
+      if (jump != load + best - variants / 2 + DEPTH_LAG)
+        fail($sformatf("%s: the words match load step %0d, whose jump is at case cycle %0d, not %0d", case_name,
+                       best - variants / 2, load + best - variants / 2 + DEPTH_LAG, jump), 1'b1);
+    end
+
+    // after the variants, expect.hex to the end
+    wrong = 0;
+    first_wrong = -1;
+    for (int i = first + span; i < expect_count && i < log_count; i++)
+      if (log_word[i] !== expect_mem[i]) begin
+        wrong++;
+        if (first_wrong < 0) first_wrong = i;
+      end
+    if (wrong > 0)
+      fail($sformatf("%s: %0d output words after the jump differ from the model, the first is word %0d (out_start %0d): expected %h, got %h",
+                     case_name, wrong, first_wrong, log_word[first_wrong][160], expect_mem[first_wrong], log_word[first_wrong]),
+           1'b1);
+
+    // the outputs at the new depth
+    last_line = stim_count - 1;
+    while (last_line > 0 && !stim_mem[last_line][128]) last_line--;
+    if (log_count != expect_count)
+      fail($sformatf("%s: %0d output words, expected %0d", case_name, log_count, expect_count));
+    else if (log_stamp[log_count - 1] - log_stamp[0] != log_count - 1)
+      fail($sformatf("%s: the outputs have a gap", case_name));
+    else if (log_stamp[log_count - 1] != case_stamp0 + last_line + SAMPLE_LATENCY + depth_after)
+      fail($sformatf("%s: the last word left %0d cycles after it arrived, expected %0d at D %0d", case_name,
+                     log_stamp[log_count - 1] - case_stamp0 - last_line, SAMPLE_LATENCY + depth_after, depth_after));
+
+    // the first out_start of the words read from the jump on
+    for (int i = log_index_after(case_stamp0 + jump + SAMPLE_LATENCY - 1); i < log_count; i++)
+      if (log_word[i][160]) begin
+        start_index = log_stamp[i] - case_stamp0 - SAMPLE_LATENCY - 1 - depth_after;
+        if (start_index != 256 * target)
+          fail($sformatf("%s: the first out_start after the jump is on W1 stim line %0d, expected %0d, the start of window %0d",
+                         case_name, start_index, 256 * target, target), 1'b1);
+        break;
+      end
+    if (target != int'(meta_mem[META_PARAM]))
+      note($sformatf("%s: the model's jump leaves window %0d first, the words' jump window %0d", case_name,
+                     int'(meta_mem[META_PARAM]), target));
+    jump_words_before = 256 * target - landing;
+    check_jump_window(target, jump, depth_before);
+  endtask
+
+  // TERM OF THE FIRST WINDOW AFTER A JUMP
+  // Every output word of that window, from the one with out_start on, must
+  // be interpolated at DELAY_INIT + c, with c from the specification's term
+  // at the word's own index and the amplitude set that the window chooses,
+  // which the case reads as TONE1_AMP and TONE2_AMP. The bench interpolates
+  // the input words itself, from the words that the reads give, so a window
+  // that starts at the landing takes its first W0 from the old depth.
+  task automatic check_jump_window(input int target, input int jump, input int depth_before);
+    int depth_after;
+    int amplitude_window;
+    int order;
+    int first;
+    int j;
+    int c;
+    int delay;
+    int wrong;
+    int first_wrong;
+    int first_k;
+    int first_mu;
+    int k_got;
+    int mu_got;
+    int lines [3];
+    logic [31:0] amp1;
+    logic [31:0] amp2;
+    logic [23:0] omega1;
+    logic [23:0] omega2;
+    logic [23:0] delay_init;
+    bit have1;
+    bit have2;
+    logic [159:0] expected;
+    depth_after = int'(meta_mem[META_WRITE_VALUE]);
+    order = int'(meta_mem[META_ORDER]);
+    amplitude_window = depth_after >= D_MIN ? target : target - 1;
+
+    // configuration and the amplitude set, as the pins give them
+    for (int i = 0; i < config_count; i++) begin
+      if (config_mem[2 * i][11:0] == ADDR_TONE1_FREQ) omega1 = config_mem[2 * i + 1][23:0];
+      if (config_mem[2 * i][11:0] == ADDR_TONE2_FREQ) omega2 = config_mem[2 * i + 1][23:0];
+      if (config_mem[2 * i][11:0] == ADDR_DELAY_INIT) delay_init = config_mem[2 * i + 1][23:0];
+    end
+    have1 = 1'b0;
+    have2 = 1'b0;
+    for (int i = 0; i < status_count; i++) begin
+      if ((int'(status_mem[3 * i]) - SET_COMPLETE) / 256 != amplitude_window) continue;
+      if (status_mem[3 * i + 1][11:0] == ADDR_TONE1_AMP) begin amp1 = status_got[i]; have1 = 1'b1; end
+      if (status_mem[3 * i + 1][11:0] == ADDR_TONE2_AMP) begin amp2 = status_got[i]; have2 = 1'b1; end
+    end
+    if (!have1 || !have2) begin
+      fail($sformatf("%s: the case reads no amplitudes in window %0d", case_name, amplitude_window), 1'b1);
+      return;
+    end
+    for (int line = 0; line <= 256 * target + 256; line++)
+      if (!stim_mem[line][128]) begin
+        fail($sformatf("%s: stim line %0d has no word, so the index is not the line", case_name, line));
+        return;
+      end
+
+    // The word with W1 index 256 target leaves 14 + D cycles after W1 arrived.
+    first = log_index_after(case_stamp0 + 256 * target + SAMPLE_LATENCY + depth_after);
+    if (first + 256 > log_count || log_stamp[first] != case_stamp0 + 256 * target + 1 + SAMPLE_LATENCY + depth_after ||
+        !log_word[first][160]) begin
+      fail($sformatf("%s: no out_start %0d cycles after the first word of window %0d", case_name,
+                     SAMPLE_LATENCY + 1 + depth_after, target), 1'b1);
+      return;
+    end
+    wrong = 0;
+    first_wrong = -1;
+    for (int n = 0; n < 256; n++) begin
+      j = 256 * target + n;
+      for (int w = 0; w < 3; w++) lines[w] = read_line(j + depth_after + w, jump, depth_before, depth_after);
+      c = feedforward_term(omega1, omega2, j, amp1, amp2);
+      delay = int'(delay_init) + c;
+      delay = delay < 0 ? 0 : (delay > 6 * (1 << 21) - 1 ? 6 * (1 << 21) - 1 : delay);
+      expected = farrow_word(stim_mem[lines[0]][127:0], stim_mem[lines[1]][127:0], stim_mem[lines[2]][127:0],
+                             delay >> 21, (delay >> 13) & 255, order);
+      if (log_word[first + n][159:0] !== expected) begin
+        wrong++;
+        if (first_wrong < 0) begin
+          first_wrong = n;
+          first_k = delay >> 21;
+          first_mu = (delay >> 13) & 255;
+        end
+      end
+    end
+    note($sformatf("%s: 256 words of window %0d against the term with the amplitudes of window %0d, %0d wrong",
+                   case_name, target, amplitude_window, wrong));
+    if (wrong > 0) begin
+      j = 256 * target + first_wrong;
+      for (int w = 0; w < 3; w++) lines[w] = read_line(j + depth_after + w, jump, depth_before, depth_after);
+      find_interpolation(log_word[first + first_wrong][159:0], lines[0], lines[1], lines[2], order, k_got, mu_got);
+      fail($sformatf("%s: %0d of 256 words of window %0d are interpolated at another delay than DELAY_INIT + c, the first at W1 index %0d (read index %0d) with k %0d M %0d, where the term gives k %0d M %0d",
+                     case_name, wrong, target, j, j % 1024, k_got, mu_got, first_k, first_mu), 1'b1);
+    end
+  endtask
+
+  // The stimulus of ff_jump_282 loads the shadow while read_index is at
+  // position 23 of window 10. The cases of ff_jump_262 and ff_jump_460 jump
+  // down from D 511 and up from D 262 just before the start of a window, and
+  // between them must leave the read pointer every distance from 1 to
+  // JUMP_LANDINGS words before a window start.
+  task automatic depth_jumps();
+    string groups [3] = '{"ff_jump_282", "ff_jump_262", "ff_jump_460"};
+    string name;
+    bit seen [JUMP_LANDINGS + 1];
+    string missing;
+    for (int g = 0; g < 3; g++) begin
+      for (int w = 0; w <= JUMP_LANDINGS; w++) seen[w] = 1'b0;
+      for (int c = 0; c < (g == 0 ? 1 : JUMP_CASES); c++) begin
+        name = g == 0 ? groups[g] : $sformatf("%s_%0d", groups[g], c + 1);
+        reset_dsp_and_wait(RESET_MIN);
+        run_case(name, 1'b1, 1'b1, groups[g], 1'b1);
+        check_depth_jump();
+        if (jump_words_before >= 1 && jump_words_before <= JUMP_LANDINGS) seen[jump_words_before] = 1'b1;
+      end
+      if (g == 0) continue;
+      missing = "";
+      for (int w = 1; w <= JUMP_LANDINGS; w++)
+        if (!seen[w]) missing = {missing, $sformatf(" %0d", w)};
+      if (missing != "")
+        fail($sformatf("%s: no case leaves the read pointer%s words before a window start", groups[g], missing), 1'b1);
+      else
+        note($sformatf("%s: the cases leave the read pointer 1 to %0d words before a window start", groups[g],
+                       JUMP_LANDINGS));
+    end
   endtask
 
   // TONE FREQUENCY STEP
@@ -399,6 +975,11 @@
                      what, accept - 1 - release_edge, RELOAD_APB_CYCLES));
   endtask
 
+  // A PHASE read this many cycles after the release of a dsp reset finds C0
+  // started on tag words: the latest end of the reset, the lines up to the
+  // start vector's slot and START_LATENCY come to about 340.
+  localparam int START_WAIT = 400;
+
   task automatic test_reset_dsp();
     logic [31:0] data;
     bit slverr;
@@ -419,6 +1000,11 @@
     int read_cycles [64];
     bit read_error [64];
     logic [31:0] read_data [64];
+    logic [128:0] tag_lines [];
+    logic [15:0] angle;
+    bit found;
+    int slot;
+    int release_stamp;
 
     // every gate closed: traffic stopped, no writes
     run_case("drift");
@@ -509,10 +1095,13 @@
 
     // A reset pulse just before a write's transfer reaches the dsp side is
     // ended by that transfer, which is the shortest dsp reset there is. The
-    // estimator must start again from the first record after it.
+    // estimator must start again from the start vector after it.
     phase_name = "short_reset";
     tag_config(40, DELAY_MIDDLE, 32'h4);
     tags_start();
+    tag_lines = new [START_SKIPPED + START_RECORDS + START_SPACING];
+    for (int n = 0; n < tag_lines.size(); n++) tag_lines[n] = {1'b1, tag_word(0)};
+    start_vector(tag_lines, angle, slot, found);
     for (int trial = 0; trial < 9; trial++) begin
       repeat (300 + 7 * trial) @(negedge dsp_clk);
       value = DELAY_MIDDLE + 32'h8 * (trial + 1);
@@ -522,11 +1111,15 @@
           wait (apb_psel);
           repeat (trial % 3) @(negedge dsp_clk);
           pulse_dsp_reset(RESET_MIN);
+          release_stamp = dsp_edge;
         end
       join
-      // PHASE first, well before the first window update can move C0. Every
-      // tag word gives the same record, because its X samples are equal in
-      // all lanes and its Y samples are fixed.
+      // The first read that ends without apb_pslverr comes before the start
+      // vector is complete, so PHASE still holds 0. START_WAIT cycles after
+      // the release it must hold the vector's angle. Every tag word adds the
+      // same to the sums, because its X samples are equal in all lanes and
+      // its Y samples are fixed, so the vector's angle is that of a single
+      // record and no window update moves C0 either.
       reads_error = 0;
       do begin
         apb_read(ADDR_PHASE, data, slverr);
@@ -534,11 +1127,19 @@
       end while (slverr && reads_error < 60);
       if (slverr)
         fail($sformatf("trial %0d: PHASE reads end with apb_pslverr long after the dsp reset", trial));
-      else if (data[15:0] !== first_record_angle(tag_word(0)))
-        fail($sformatf("trial %0d: PHASE after a dsp reset is %h, expected %h, the angle of the first record after it",
-                       trial, data[15:0], first_record_angle(tag_word(0))));
-      apb_expect(ADDR_TONE1_AMP, 32'h0, $sformatf("TONE1_AMP before the first window after dsp reset %0d", trial));
-      apb_expect(ADDR_TONE2_AMP, 32'h0, $sformatf("TONE2_AMP before the first window after dsp reset %0d", trial));
+      else if (apb_last_end_stamp - release_stamp >= slot)
+        fail($sformatf("trial %0d: the first PHASE read after the dsp reset ended %0d cycles after the release", trial,
+                       apb_last_end_stamp - release_stamp));
+      else if (data[15:0] !== 16'h0)
+        fail($sformatf("trial %0d: PHASE reads %h %0d cycles after the release of a dsp reset, before %0d words have come, expected 0",
+                       trial, data[15:0], apb_last_end_stamp - release_stamp, slot), 1'b1);
+      while (dsp_edge < release_stamp + START_WAIT) @(negedge dsp_clk);
+      apb_read(ADDR_PHASE, data, slverr);
+      if (slverr || data[15:0] !== angle)
+        fail($sformatf("trial %0d: PHASE %0d cycles after the release of a dsp reset is %h, expected %h, the angle of the start vector of the tag words",
+                       trial, START_WAIT, data[15:0], angle), 1'b1);
+      apb_expect(ADDR_TONE1_AMP, 32'h0, $sformatf("TONE1_AMP after dsp reset %0d", trial));
+      apb_expect(ADDR_TONE2_AMP, 32'h0, $sformatf("TONE2_AMP after dsp reset %0d", trial));
     end
     tags_stop();
     repeat (120) @(negedge dsp_clk);
--- a/design.json
+++ b/design.json
@@ -63,7 +63,7 @@
       "tb"
     ],
     "data": [
-      "tests/cases"
+      "tests/cases_1_1"
     ],
     "seconds": 40,
     "timescale": "1ns/1ps",
