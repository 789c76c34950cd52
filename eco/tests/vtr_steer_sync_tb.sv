`timescale 1ps/1ps
module vtr_steer_sync_tb;

  localparam int DSP_PERIOD = 909;
  localparam int REF_PERIOD = 6400;
  localparam int DSP_RESET_EDGES = 30;       // shortest datapath reset
  localparam int REF_RESET_EDGES = 4;        // shortest ref reset at the synchronizer output
  localparam int FIRST_WORD_EDGES = 261;     // from the first edge out of a dsp reset to the restarted filter's first word
  localparam int WORD_INTERVAL = 256;
`ifdef SYNC_LATE
  localparam int STEER_BOUND = 7;            // ref edges from the last event to the rise with the newest word, one late
`else
  localparam int STEER_BOUND = 6;            // ref edges from the last event to the rise with the newest word
`endif
  localparam int SYN_SLOWEST = 64;           // ref cycles before an acknowledge edge
  localparam int MAX_WORDS = 65536;

  // CLOCKS
  logic dsp_clk = 1'b0;
  logic ref_clk = 1'b0;
  int   dsp_phase;
  int   ref_phase;
  int   dsp_edge = 0;                        // rising edges so far
  int   ref_edge = 0;
  time  dsp_rise_time = 0;
  time  ref_rise_time = 0;

  initial begin
    dsp_phase = $urandom_range(DSP_PERIOD - 1);
    ref_phase = $urandom_range(REF_PERIOD - 1);
  end

  initial begin
    #(1 + dsp_phase);
    forever begin
      #(DSP_PERIOD / 2) dsp_clk = 1'b1;
      #(DSP_PERIOD - DSP_PERIOD / 2) dsp_clk = 1'b0;
    end
  end

  initial begin
    #(1 + ref_phase);
    forever begin
      #(REF_PERIOD / 2) ref_clk = 1'b1;
      #(REF_PERIOD / 2) ref_clk = 1'b0;
    end
  end

  always @(posedge dsp_clk) begin
    dsp_edge <= dsp_edge + 1;
    dsp_rise_time = $time;
  end

  always @(posedge ref_clk) begin
    ref_edge <= ref_edge + 1;
    ref_rise_time = $time;
  end

  // DEVICE UNDER TEST
  // Inputs change on falling edges. dsp_reset_level is the datapath reset's
  // register, one edge behind it.
  logic        dsp_reset = 1'b1;
  logic        dsp_reset_level = 1'b1;
  logic [19:0] word = 20'd0;
  logic        word_valid = 1'b0;
  logic        ref_reset = 1'b1;
  logic        steer_ack = 1'b0;
  logic [19:0] steer_word;
  logic        steer_req;

  always @(posedge dsp_clk) dsp_reset_level <= dsp_reset;

  vtr_steer_sync dut (
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
`ifndef STEER_RELEASED
    .dsp_reset_level(dsp_reset_level),
`endif
    .word(word),
    .word_valid(word_valid),
    .ref_clk(ref_clk),
    .ref_reset(ref_reset),
    .steer_ack(steer_ack),
    .steer_word(steer_word),
    .steer_req(steer_req)
  );

  // BOOKKEEPING
  int failures = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_failures_start;
  int phase_failures;
  string test_name = "power_up";

  task automatic fail(input string message);
    failures++;
    phase_failures++;
    if (phase_failures <= 20) $display("ERROR %0t ps [%s] %s", $time, test_name, message);
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_failures_start = failures;
    phase_failures = 0;
  endtask

  task automatic end_test();
    if (failures == test_failures_start) begin
      tests_passed++;
      $display("PASS %s", test_name);
    end else begin
      tests_failed++;
      $display("FAIL %s (%0d errors)", test_name, failures - test_failures_start);
    end
  endtask

  // STEERING WORDS
  // Every word of the run is distinct, so a word received names its update.
  int          update_count = 0;
  int          update_edge [MAX_WORDS];      // dsp edge after which word_valid is high
  int          update_ref [MAX_WORDS];       // ref edges up to then
  int          update_epoch [MAX_WORDS];     // dsp resets before it
  logic [19:0] update_word [MAX_WORDS];
  int          update_of_word [int];
  int          word_base;

  bit words_on = 1'b0;
  bit stop_after_word = 1'b0;                // the source stops after its next word
  int next_word_edge = 0;
  int epoch = 0;
  int epoch_sends = 0;                       // words of this epoch received
  int reset_first_edge = 0;                  // first dsp edge of the last dsp reset
  int dsp_reset_ref = -100;                  // ref edges when it began
  time dsp_reset_time = 0;
  int ref_reset_ref = -100;                  // ref edge before the last ref reset
  time ref_reset_end_time = 0;               // time of the last ref edge held in it

  always @(negedge dsp_clk) begin : source
    word_valid = 1'b0;
    if (words_on && dsp_edge == next_word_edge) begin
      word = 20'(word_base + 7919 * update_count);
      word_valid = 1'b1;
      if (update_count < MAX_WORDS) begin
        update_edge[update_count] = dsp_edge;
        update_ref[update_count] = ref_edge - (ref_rise_time > dsp_rise_time ? 1 : 0);
        update_epoch[update_count] = epoch;
        update_word[update_count] = word;
        update_of_word[int'(word)] = update_count;
        update_count++;
      end
      next_word_edge = dsp_edge + WORD_INTERVAL;
      if (stop_after_word) begin
        words_on = 1'b0;
        stop_after_word = 1'b0;
      end
    end
  end

  task automatic words_restart();
    @(negedge dsp_clk);
    while (next_word_edge <= dsp_edge) next_word_edge += WORD_INTERVAL;
    words_on = 1'b1;
  endtask

  // RESETS
  task automatic dsp_reset_pulse();
    @(negedge dsp_clk);
    dsp_reset = 1'b1;
    words_on = 1'b0;
    stop_after_word = 1'b0;
    reset_first_edge = dsp_edge + 1;
    dsp_reset_ref = ref_edge;
    dsp_reset_time = $time;
    epoch++;
    epoch_sends = 0;
    repeat (DSP_RESET_EDGES) @(negedge dsp_clk);
    dsp_reset = 1'b0;
    next_word_edge = dsp_edge + FIRST_WORD_EDGES;
    words_on = 1'b1;
  endtask

  task automatic ref_reset_pulse();
    @(negedge ref_clk);
    ref_reset = 1'b1;
    ref_reset_ref = ref_edge;
    repeat (REF_RESET_EDGES) @(negedge ref_clk);
    ref_reset = 1'b0;
    ref_reset_end_time = ref_rise_time;
  endtask

  // SYNTHESIZER
  // It raises steer_ack a number of ref cycles after it sees steer_req, and
  // lowers it as long after it sees steer_req low. A request that a ref
  // reset withdraws is still acknowledged.
  localparam int SYN_IDLE = 0;
  localparam int SYN_RISE = 1;
  localparam int SYN_HIGH = 2;
  localparam int SYN_FALL = 3;

  int          syn_state = SYN_IDLE;
  int          syn_count = 0;
  int          syn_rise_next = 0;            // ref cycles before the next ack rise alone, 0 for 1 to 4 at random
  int          syn_fall_next = 0;
  int          syn_hold_until = 0;           // ref edge before which ack does not fall
  bit          syn_ack_unrequested = 1'b0;
  bit          ack_hist [4];
  bit          req_prev = 1'b0;
  bit          reset_sampled = 1'b1;         // ref_reset as the last edge took it
  bit          reset_prev = 1'b1;
  logic [19:0] word_prev = 20'd0;
  logic [19:0] locked_word = 20'd0;
  bit          word_locked = 1'b0;
  bit          word_changed_prev = 1'b0;

  always @(posedge ref_clk) reset_sampled <= ref_reset;

  always @(negedge ref_clk) begin : synthesizer
    // HANDSHAKE RULES
    if (reset_sampled && steer_req) fail("steer_req high in a cycle after an edge in ref reset");
    if (!reset_sampled && !reset_prev) begin
      if (steer_req && !req_prev && ((ack_hist[1] && !syn_ack_unrequested) || ack_hist[2]))
        fail("steer_req rose while steer_ack was high");
      if (!steer_req && req_prev && !ack_hist[1]) fail("steer_req fell before steer_ack was high");
      if (word_locked && steer_word !== locked_word)
        fail($sformatf("steer_word changed from %h to %h during a transfer", locked_word, steer_word));
      if (word_changed_prev && !(steer_req && !req_prev)) fail("steer_word changed without steer_req rising in the next cycle");
    end
    word_changed_prev = steer_word !== word_prev && !reset_sampled && !reset_prev;
    if (steer_req && !req_prev) begin
      locked_word = steer_word;
      word_locked = 1'b1;
    end

    // ACKNOWLEDGE
    case (syn_state)
      SYN_IDLE:
        if (steer_req) begin
          if (syn_rise_next > 0) syn_count = syn_rise_next - 1;
          else syn_count = $urandom_range(3);
          syn_rise_next = 0;
          syn_state = SYN_RISE;
        end
      SYN_RISE:
        if (syn_count == 0) begin
          steer_ack = 1'b1;
          syn_ack_unrequested = !steer_req;
          syn_state = SYN_HIGH;
        end else begin
          syn_count--;
        end
      SYN_HIGH:
        if (!steer_req) begin
          if (syn_fall_next > 0) syn_count = syn_fall_next - 1;
          else syn_count = $urandom_range(3);
          syn_fall_next = 0;
          syn_state = SYN_FALL;
        end
      default:
        if (syn_count == 0 && ref_edge >= syn_hold_until) begin
          steer_ack = 1'b0;
          word_locked = 1'b0;
          syn_state = SYN_IDLE;
        end else if (syn_count > 0) begin
          syn_count--;
        end
    endcase
    if (reset_sampled || reset_prev) word_locked = word_locked && steer_ack;

    ack_hist[3] = ack_hist[2];
    ack_hist[2] = ack_hist[1];
    ack_hist[1] = ack_hist[0];
    ack_hist[0] = steer_ack;
    req_prev = steer_req;
    word_prev = steer_word;
    reset_prev = reset_sampled;
    watch_cycle();
  end

  // DELIVERY WATCH
  // Every rise must carry a word that the source gave, in order, and the
  // same word twice in a row only after a reset. While the newest word has
  // not been sent, the line is idle and no dsp reset has met the word,
  // steer_req must rise with it by the STEER_BOUND-th ref edge after the
  // last of: the edge at which the source gave it, the last fall of
  // steer_ack and the end of the last ref reset.
  bit watch_on = 1'b0;
  bit watch_no_repeat = 1'b0;                // both resets met so that nothing may be sent again
  bit watch_ack = 1'b0;
  bit watch_req = 1'b0;
  bit watch_in_reset = 1'b1;
  int watch_ack_fall = -100;
  int watch_reset_end = -100;
  int watch_last = -1;
  int watch_last_rise = -100;
  int watch_late = -1;
  int watch_rises = 0;
  int watch_repeats_ref = 0;
  int watch_repeats_dsp = 0;
  int watch_delivered = 0;
  int watch_worst = 0;
  string trial_name = "power-up";

  function automatic int last_event(input int id, output string cause);
    int last;
    last = update_ref[id];
    cause = "word";
    if (watch_ack_fall > last) begin
      last = watch_ack_fall;
      cause = "fall of steer_ack";
    end
    if (watch_reset_end > last) begin
      last = watch_reset_end;
      cause = "end of the ref reset";
    end
    return last;
  endfunction

  function automatic bit eligible(input int id);
    return update_edge[id] >= reset_first_edge;
  endfunction

  task automatic receipt(input int newest);
    int id;
    int last;
    string cause;
    watch_rises++;
    if (!update_of_word.exists(int'(steer_word))) begin
      fail($sformatf("%s: steer_req rose with %h, which the source never gave", trial_name, steer_word));
      return;
    end
    id = update_of_word[int'(steer_word)];
    if (update_ref[id] >= ref_edge)
      fail($sformatf("%s: steer_req rose with %h before the source gave it", trial_name, steer_word));
    if (id < watch_last) begin
      fail($sformatf("%s: steer_req rose with %h (word %0d) after %h (word %0d), out of order",
                     trial_name, steer_word, id, update_word[watch_last], watch_last));
    end else if (id == watch_last) begin
      if (watch_no_repeat)
        fail($sformatf("%s: %h was sent again after a ref reset that met a dsp reset", trial_name, steer_word));
      else if (ref_reset_ref + 2 >= watch_last_rise) watch_repeats_ref++;
      else if (dsp_reset_ref + 2 >= watch_last_rise) watch_repeats_dsp++;
      else fail($sformatf("%s: %h was sent twice in a row without a reset between", trial_name, steer_word));
    end else begin
      if (update_epoch[id] == epoch) epoch_sends++;
      if (id == newest && eligible(id)) begin
        watch_delivered++;
        last = last_event(id, cause);
        if (ref_edge - last > watch_worst) watch_worst = ref_edge - last;
      end
    end
    watch_last = id;
    watch_last_rise = ref_edge;
  endtask

  task automatic watch_cycle();
    int newest;
    int last;
    string cause;
    if (watch_in_reset && !reset_sampled) watch_reset_end = ref_edge - 1;
    if (watch_ack && !steer_ack) watch_ack_fall = ref_edge;
    newest = update_count - 1;
    if (watch_on && steer_req && !watch_req) receipt(newest);
    if (watch_on && newest >= 0 && watch_last < newest && eligible(newest) &&
        !steer_req && !steer_ack && !reset_sampled && !ref_reset) begin
      last = last_event(newest, cause);
      if (ref_edge >= last + STEER_BOUND && watch_late != newest) begin
        watch_late = newest;
        fail($sformatf("%s: steer_req did not rise with the newest word %h by ref edge %0d, %0d edges after the %s",
                       trial_name, update_word[newest], ref_edge, STEER_BOUND, cause));
      end
    end
    watch_req = steer_req;
    watch_ack = steer_ack;
    watch_in_reset = reset_sampled;
  endtask

  // TRIALS
  // Waits for a word given while the handshake is idle and nothing waits,
  // so that its transfer starts with the word. level asks for the request
  // level of that transfer (1 for an odd send since the dsp reset, 0 for an
  // even one, -1 for either).
  bit stuck = 1'b0;                          // no word found the handshake idle, so the sweeps stop

  task automatic idle_word(input int level, output int id);
    int seen;
    id = -1;
    for (int tries = 0; tries < 40; tries++) begin
      seen = update_count;
      wait (update_count != seen);
      id = update_count - 1;
      if (!steer_req && !steer_ack && !reset_sampled && !ref_reset &&
          (id == 0 || watch_last == id - 1 || update_epoch[id - 1] != update_epoch[id]) &&
          (level < 0 || (epoch_sends + 1) % 2 == level)) return;
    end
    fail("no word found the handshake idle");
    stuck = 1'b1;
    id = -1;
  endtask

  // Once the source has stopped, the synthesizer must end up with the newest word.
  task automatic settle(input string what);
    int limit;
    limit = ref_edge + 2 * SYN_SLOWEST + 80;
    while (!(watch_last == update_count - 1 && !steer_req && !steer_ack) && ref_edge < limit) @(negedge ref_clk);
    if (ref_edge >= limit)
      fail($sformatf("%s: the synthesizer holds %h, the newest word is %h", what,
                     watch_last < 0 ? 20'h0 : update_word[watch_last], update_word[update_count - 1]));
  endtask

  // One transfer that starts on an idle line with the given acknowledge
  // times, met offset ref cycles after its word by a dsp reset, a ref reset
  // or both. The source stops after the first word that follows the
  // resets, so that word must reach the synthesizer.
  task automatic trial(input int rise, input int fall, input int level, input int offset,
                       input bit with_dsp, input int dsp_shift, input bit with_ref, input int ref_shift,
                       input int hold, input string what);
    int id;
    int ref_wait;
    idle_word(level, id);
    if (id < 0) return;
    trial_name = what;
    syn_rise_next = rise;
    syn_fall_next = fall;
    ref_wait = offset + ref_shift < 0 ? 0 : offset + ref_shift;
    if (with_ref && hold >= 0) syn_hold_until = ref_edge + ref_wait + 1 + REF_RESET_EDGES + hold;
    if (!with_dsp) words_on = 1'b0;
    fork
      if (with_dsp) begin
        repeat (offset) @(negedge ref_clk);
        repeat (dsp_shift) @(negedge dsp_clk);
        dsp_reset_pulse();
        stop_after_word = 1'b1;
      end
      if (with_ref) begin
        repeat (ref_wait) @(negedge ref_clk);
        ref_reset_pulse();
      end
    join
    // the ref side sees the dsp reset before its own reset ends, even
    // through a synchronizer that resolves late
    if (with_dsp && with_ref && ref_reset_end_time >= dsp_reset_time + 8 * DSP_PERIOD + 4 * REF_PERIOD)
      watch_no_repeat = 1'b1;
    wait (!words_on);
    settle(what);
    syn_rise_next = 0;
    syn_fall_next = 0;
    syn_hold_until = 0;
    watch_no_repeat = 1'b0;
    words_restart();
  endtask

  // MAIN
  int seed_trials;
  int rise;
  int fall;

  initial begin
    for (int i = 0; i < 4; i++) ack_hist[i] = 1'b0;
    word_base = $urandom_range(20'hFFFFF);

    // Both resets from power-up, at random lengths from the shortest on:
    // nothing is sent before the first word, which must then arrive.
    begin_test("power_up");
    fork
      begin
        repeat (DSP_RESET_EDGES + $urandom_range(20)) @(negedge dsp_clk);
        dsp_reset = 1'b0;
        reset_first_edge = 0;
        next_word_edge = dsp_edge + FIRST_WORD_EDGES;
        words_on = 1'b1;
        stop_after_word = 1'b1;
      end
      begin
        repeat (REF_RESET_EDGES + $urandom_range(4)) @(negedge ref_clk);
        ref_reset = 1'b0;
      end
    join
    watch_on = 1'b1;
    wait (!words_on);
    settle("first word after power-up");
    words_restart();
    end_test();

    // dsp reset in every ref cycle of a transfer, at every acknowledge time
    // from 1 to 64, at both request levels
    begin_test("dsp_reset");
    seed_trials = 0;
    for (int response = 1; response <= SYN_SLOWEST; response++)
      for (int level = 1; level >= 0; level--)
        for (int offset = 0; offset <= 2 * response + 12 && !stuck; offset++) begin
          trial(response, response, level, offset, 1'b1, $urandom_range(6), 1'b0, 0, -1,
                $sformatf("dsp reset %0d ref cycles into a transfer at level %0d, acknowledge after %0d",
                          offset, level, response));
          seed_trials++;
        end
    $display("  %0d trials", seed_trials);
    if (stuck) fail("the sweep stopped early");
    end_test();

    // ref reset in every ref cycle of a transfer, random acknowledge times
    begin_test("ref_reset");
    seed_trials = 0;
    for (int pass = 0; pass < 4; pass++)
      for (int offset = 0; offset <= 2 * SYN_SLOWEST + 12 && !stuck; offset++) begin
        rise = $urandom_range(SYN_SLOWEST, 1);
        fall = $urandom_range(SYN_SLOWEST, offset - 10 - rise > 1 ? offset - 10 - rise : 1);
        trial(rise, fall, -1, offset, 1'b0, 0, 1'b1, 0, $urandom_range(3) == 0 ? int'($urandom_range(6)) : -1,
              $sformatf("ref reset %0d ref cycles into a transfer", offset));
        seed_trials++;
      end
    $display("  %0d trials", seed_trials);
    if (stuck) fail("the sweep stopped early");
    end_test();

    // both resets, random acknowledge times and distance between them
    begin_test("both_resets");
    seed_trials = 0;
    for (int pass = 0; pass < 4; pass++)
      for (int offset = 0; offset <= 2 * SYN_SLOWEST + 12 && !stuck; offset++) begin
        rise = $urandom_range(SYN_SLOWEST, 1);
        fall = $urandom_range(SYN_SLOWEST, offset - 10 - rise > 1 ? offset - 10 - rise : 1);
        trial(rise, fall, $urandom_range(1), offset, 1'b1, $urandom_range(6), 1'b1, int'($urandom_range(16)) - 8,
              $urandom_range(3) == 0 ? int'($urandom_range(6)) : -1,
              $sformatf("both resets %0d ref cycles into a transfer", offset));
        seed_trials++;
      end
    $display("  %0d trials", seed_trials);
    if (stuck) fail("the sweep stopped early");
    end_test();

    $display("  %0d words, %0d rises, %0d newest words sent, %0d sent again after a ref reset, %0d after a dsp reset",
             update_count, watch_rises, watch_delivered, watch_repeats_ref, watch_repeats_dsp);
    $display("  newest word sent at most %0d ref edges after its last event, allowed %0d", watch_worst, STEER_BOUND);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) $fatal(1, "steering synchronizer testbench failed");
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (1000) #(100_000_000);
    $fatal(1, "watchdog: the testbench did not finish");
  end

endmodule
