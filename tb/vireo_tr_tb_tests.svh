// RUNS

  // TAG TRAFFIC
  int tag_accept_from = 0;   // the first sample edge that the tag analysis trusts

  task automatic tags_start(input int gap_percent = 0);
    @(posedge dsp_clk);
    tag_gap_percent = gap_percent;
    tag_valid_count = 0;
    source_mode = SOURCE_TAG;
  endtask

  task automatic tags_stop();
    @(posedge dsp_clk);
    source_mode = SOURCE_IDLE;
  endtask

  // Plain configuration with the loop off, so that a tag word leaves the
  // interpolator unchanged at M = 0.
  task automatic tag_config(input int depth, input logic [31:0] delay_init = DELAY_MIDDLE,
                            input logic [31:0] ctrl = 32'h0);
    logic [31:0] values [CONFIG_COUNT];
    default_config(values);
    values[0] = ctrl;
    values[1] = depth;
    values[4] = delay_init;
    write_config_table(values);
  endtask

  function automatic int log_index_after(input int stamp);
    for (int i = 0; i < log_count; i++)
      if (log_stamp[i] > stamp) return i;
    return log_count;
  endfunction

  task automatic expect_delay_status(input logic [31:0] value, input string what);
    apb_expect(ADDR_DELAY, value, what);
  endtask

  // Reads every status register after a dsp reset and compares it with the
  // reset values of the loaded case (a fresh model with the same configuration).
  task automatic expect_reset_status(input string what);
    for (int i = 0; i < STATUS_COUNT - 1; i++)
      apb_expect(STATUS_ADDR[i], meta_mem[META_RESET_STATUS + i], what);
    apb_expect(ADDR_ID, ID_VALUE, what);
  endtask

  task automatic expect_config_reset(input string what);
    for (int i = 0; i < CONFIG_COUNT; i++)
      apb_expect(CONFIG_ADDR[i], CONFIG_RESET[i], what);
  endtask

  task automatic expect_no_output(input int cycles, input string what);
    int logged;
    logged = log_count;
    repeat (cycles) @(negedge dsp_clk);
    if (log_count != logged) fail($sformatf("%s: %0d output words without input", what, log_count - logged));
  endtask

  // Tag traffic for a while, then the latency and sample selection of every word.
  task automatic tag_latency_check(input int depth, input int k, input string what, input int words = 40);
    int worst;
    int checked;
    log_clear();
    tag_accept_from = dsp_edge + 2;
    tags_start();
    repeat (words) @(negedge dsp_clk);
    tags_stop();
    repeat (depth + SAMPLE_LATENCY + 6) @(negedge dsp_clk);
    check_tag_outputs(0, log_count, k, depth, what, worst, checked);
    if (checked < words - 4) fail($sformatf("%s: %0d tag words checked, expected at least %0d", what, checked, words - 4));
  endtask

  // WORKLOAD
  // Fixed latency over every integer offset, the loop latency from a timing
  // step, then the sustained workload with throughput, steering and status.
  task automatic test_workload();
    logic [31:0] values [CONFIG_COUNT];
    int worst;
    int checked;
    int overall;
    int first;
    int m1;
    int m2;
    int loop_latency;
    int samples;
    real rate;

    phase_name = "latency";
    default_config(values);
    values[1] = 400;
    write_config_table(values);
    overall = 0;
    for (int k = 0; k < 6; k++) begin
      apb_write(ADDR_DELAY_INIT, k << 21);
      log_clear();
      tags_start();
      repeat (24) @(negedge dsp_clk);
      tags_stop();
      repeat (400 + SAMPLE_LATENCY + 8) @(negedge dsp_clk);
      check_tag_outputs(0, log_count, k, 400, $sformatf("latency k %0d", k), worst, checked);
      if (checked != 22) fail($sformatf("latency k %0d: %0d words checked, expected 22", k, checked));
      if (worst > overall) overall = worst;
    end
    $display("FIGURE fixed_latency_cycles %0d", overall - 400);
    if (overall - 400 > LATENCY_LIMIT)
      fail($sformatf("worst latency %0d + D exceeds %0d + D", overall - 400, LATENCY_LIMIT), 1'b1);

    phase_name = "loop_step";
    reset_dsp_and_wait();
    run_case("loop_step");
    first = int'(meta_mem[META_REFERENCE_FIRST]);
    m1 = -1;
    m2 = -1;
    for (int i = 0; i < reference_count / 2; i++) begin
      if (first + i >= log_count) break;
      if (m1 < 0 && log_word[first + i] !== reference_mem[2 * i]) m1 = first + i;
      if (m1 >= 0 && m2 < 0 && log_word[first + i] !== reference_mem[2 * i + 1]) m2 = first + i;
    end
    if (case_errors > 0) begin
      fail("loop step: the loop latency is not measured, because the outputs differ from the model", 1'b1);
    end else if (m1 < 0 || m2 < 0) begin
      fail($sformatf("loop step: no change of input timing (%0d) or no reaction (%0d) in the reference window", m1, m2));
    end else begin
      loop_latency = log_stamp[m2] - log_stamp[m1];
      $display("FIGURE loop_latency_cycles %0d", loop_latency);
      note($sformatf("timing step first seen in output word %0d, delay reacts in word %0d", m1, m2));
      if (loop_latency > LOOP_LATENCY_LIMIT)
        fail($sformatf("loop latency %0d cycles exceeds %0d", loop_latency, LOOP_LATENCY_LIMIT), 1'b1);
    end

    phase_name = "workload";
    reset_dsp_and_wait();
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    run_case("workload");
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    if (log_count < 2) begin
      fail("workload: no output words");
    end else begin
      samples = 8 * log_count;
      rate = real'(samples) / real'(log_stamp[log_count - 1] - log_stamp[0] + 1);
      $display("FIGURE samples_per_cycle %0.3f", rate);
      if (rate < 8.0) fail($sformatf("throughput %0.3f samples per cycle, expected 8", rate), 1'b1);
    end
    // configuration writes and status reads take 3 to 5 apb cycles when nothing else is pending
    note($sformatf("configuration writes took %0d to %0d access cycles, status reads %0d to %0d",
                   write_cycles_min, write_cycles_max, status_cycles_min, status_cycles_max));
    if (write_cycles_min < 3 || write_cycles_max > 5 || status_cycles_min < 3 || status_cycles_max > 5)
      fail($sformatf("APB access time out of 3 to 5 cycles: writes %0d to %0d, status reads %0d to %0d",
                     write_cycles_min, write_cycles_max, status_cycles_min, status_cycles_max), 1'b1);
  endtask

  // LOCK ACROSS THE UNIT INTERVAL
  localparam real LOCK_SPREAD = 0.02;

  task automatic test_lock();
    real mean;
    real rms;
    real error;
    real worst;
    real lowest;
    real highest;
    real tolerance;
    int measured;
    worst = 0.0;
    lowest = 1.0;
    highest = -1.0;
    for (int i = 0; i < 8; i++) begin
      if (i > 0) reset_dsp_and_wait();
      run_case($sformatf("lock_%0d", i));
      measured = int'(meta_mem[META_PARAM + 1]);
      if (log_count < measured + PHASE_BLOCK) begin
        fail($sformatf("lock_%0d: %0d output words, too few to measure the phase", i, log_count));
        continue;
      end
      phase_of_words(0, log_count - measured, measured);
      rms = phase_rms(0, measured, mean);
      error = wrap_turn(mean - LOCK_PHASE);
      tolerance = real'(meta_mem[META_PARAM]) / 1000.0;
      note($sformatf("lock_%0d: output phase %0.4f UI from the lock point, rms %0.4f UI", i, error, rms));
      if ((error < 0 ? -error : error) > tolerance)
        fail($sformatf("lock_%0d: output timing phase %0.4f UI from the lock point, allowed %0.4f", i, error, tolerance));
      if ((error < 0 ? -error : error) > worst) worst = (error < 0 ? -error : error);
      if (error < lowest) lowest = error;
      if (error > highest) highest = error;
    end
    $display("FIGURE lock_worst_phase_ui %0.4f", worst);
    $display("FIGURE lock_phase_spread_ui %0.4f", highest - lowest);
    // the static offset may have a bias, but it must not depend on the starting offset
    if (highest - lowest > LOCK_SPREAD)
      fail($sformatf("the locked phase moves by %0.4f UI over the unit interval, allowed %0.4f", highest - lowest, LOCK_SPREAD), 1'b1);
  endtask

  // FEEDFORWARD ALIGNMENT
  task automatic test_feedforward();
    string names [4] = '{"ff_dmin", "ff_d511", "ff_below", "ff_short"};
    int first_diff;
    int measure_first;
    int measure_count;
    real mean;
    real rms_ff;
    real rms_off;
    real floor;
    real residual;
    real ratio;
    real bound;
    bit aligned;
    for (int c = 0; c < 4; c++) begin
      if (c > 0) reset_dsp_and_wait();
      run_case(names[c]);
      aligned = meta_mem[META_PARAM][0];
      first_diff = -1;
      for (int i = 0; i < reference_count && i < log_count; i++)
        if (log_word[i] !== reference_mem[i]) begin
          first_diff = i;
          break;
        end
      note($sformatf("%s: D %0d, the feedforward first changes output word %0d", names[c], case_depth, first_diff));
      if (aligned && (first_diff < 0 || first_diff >= 256))
        fail($sformatf("%s: D %0d is in the aligned range, but window 0 is not corrected (first change at word %0d)",
                       names[c], case_depth, first_diff));
      if (!aligned && (first_diff < 256 || first_diff >= 512))
        fail($sformatf("%s: D %0d is below the range, so the correction should start one window late, in window 1 (first change at word %0d)",
                       names[c], case_depth, first_diff));
      measure_first = int'(meta_mem[META_PARAM + 2]);
      measure_count = int'(meta_mem[META_PARAM + 3]);
      if (measure_first + measure_count > log_count || measure_first < PHASE_BLOCK || measure_count < 64) begin
        fail($sformatf("%s: the residual window %0d + %0d lies outside the %0d outputs", names[c],
                       measure_first, measure_count, log_count));
        continue;
      end
      // the pattern noise of the measure itself (floor) is taken out of both
      phase_of_words(0, measure_first, measure_count);
      rms_ff = phase_rms(0, measure_count, mean);
      phase_of_words(2, measure_first, measure_count);
      rms_off = phase_rms(0, measure_count, mean);
      floor = real'(meta_mem[META_PARAM + 4]) / 1.0e6;
      residual = rms_ff * rms_ff - floor * floor;
      ratio = $sqrt(residual > 0.0 ? residual : 0.0) / $sqrt(rms_off * rms_off - floor * floor > 1.0e-12 ?
                                                              rms_off * rms_off - floor * floor : 1.0e-12);
      bound = real'(meta_mem[META_PARAM + 1]) / 1000.0;
      $display("FIGURE ff_residual_ratio_d%0d %0.3f", case_depth, ratio);
      note($sformatf("%s: output phase %0.4f UI rms with feedforward, %0.4f without, %0.4f without tones",
                     names[c], rms_ff, rms_off, floor));
      if (aligned && ratio > bound)
        fail($sformatf("%s: residual jitter ratio %0.3f exceeds %0.3f", names[c], ratio, bound));
    end
  endtask

  // TONE FREQUENCY STEP
  // The frequency word that the estimator uses, read in every window, against
  // the same signal without the step (reference.hex, one word per window).
  localparam int TRACK_BOUND_STEPS = 4;      // tracking error allowed, in frequency steps
  localparam int TRACK_SETTLE_WINDOWS = 20;  // windows after the step from which the bound holds again

  task automatic test_tone_step();
    int step_window;
    int target;
    int initial_omega;
    int first_diff;
    int window;
    int value;
    int unstepped;
    int direction;
    int step;
    int error;
    int hold_worst;
    int settled_worst;
    int hold_windows;
    int settled_windows;

    // a dsp reset in the middle of a read pass must cancel it
    phase_name = "read_pass_reset";
    tag_config(300, DELAY_MIDDLE, 32'h6);
    tags_start();
    repeat (700) @(negedge dsp_clk);
    pulse_dsp_reset(RESET_MIN);
    tags_stop();
    wait_dsp_ready();
    run_case("tone_step");
    step_window = int'(meta_mem[META_PARAM]);
    target = int'(meta_mem[META_PARAM + 1]);
    initial_omega = int'(meta_mem[META_PARAM + 3]);
    direction = (target > initial_omega) ? 1 : -1;
    first_diff = -1;
    for (int i = 0; i < status_count; i++) begin
      if (status_mem[3 * i + 1][11:0] != ADDR_TONE1_OMEGA) continue;
      if (i > 0 && status_mem[3 * i] == status_mem[3 * i - 3] && status_mem[3 * i + 1] == status_mem[3 * i - 2]) continue;
      window = int'(status_mem[3 * i]) / 256;
      if (window >= reference_count) continue;
      value = int'(status_got[i]);
      unstepped = int'(reference_mem[window][23:0]);
      if (first_diff < 0 && value != unstepped) begin
        first_diff = window;
        if (direction * (value - unstepped) <= 0)
          fail($sformatf("tone step: in window %0d TONE1_OMEGA moves to %0d, away from the new tone (%0d without the step)",
                         window, value, unstepped));
      end
    end
    note($sformatf("tone step in window %0d: the frequency word first differs in window %0d", step_window, first_diff));
    if (first_diff != step_window + 2)
      fail($sformatf("tone step in window %0d: the frequency word first reacts in window %0d, expected window %0d",
                     step_window, first_diff, step_window + 2));
    $display("FIGURE tone_step_windows %0d", first_diff < 0 ? -1 : first_diff - step_window);

    // tracking bounds: before the step around TONE1_FREQ, and from
    // TRACK_SETTLE_WINDOWS after it around the new frequency
    phase_name = "tracking_bounds";
    step = 1 << int'(meta_mem[META_PARAM + 2]);
    hold_worst = 0;
    settled_worst = 0;
    hold_windows = 0;
    settled_windows = 0;
    for (int i = 0; i < status_count; i++) begin
      if (status_mem[3 * i + 1][11:0] != ADDR_TONE1_OMEGA) continue;
      if (i > 0 && status_mem[3 * i] == status_mem[3 * i - 3] && status_mem[3 * i + 1] == status_mem[3 * i - 2]) continue;
      window = int'(status_mem[3 * i]) / 256;
      value = int'(status_got[i]);
      if (window >= int'(meta_mem[META_PARAM + 4])) continue;
      if (window < step_window) begin
        error = value - initial_omega;
        error = error < 0 ? -error : error;
        hold_windows++;
        if (error > hold_worst) hold_worst = error;
        if (error > TRACK_BOUND_STEPS * step)
          fail($sformatf("hold: in window %0d TONE1_OMEGA is %0d, %0.2f steps from TONE1_FREQ %0d, allowed %0d",
                         window, value, real'(value - initial_omega) / real'(step), initial_omega, TRACK_BOUND_STEPS));
      end else if (window >= step_window + TRACK_SETTLE_WINDOWS) begin
        error = value - target;
        error = error < 0 ? -error : error;
        settled_windows++;
        if (error > settled_worst) settled_worst = error;
        if (error > TRACK_BOUND_STEPS * step)
          fail($sformatf("step: in window %0d TONE1_OMEGA is %0d, %0.2f steps from the new frequency %0d, allowed %0d",
                         window, value, real'(value - target) / real'(step), target, TRACK_BOUND_STEPS));
      end
    end
    note($sformatf("TONE1_OMEGA within %0.2f steps of TONE1_FREQ over %0d windows before the step, within %0.2f steps of the new frequency over %0d windows from window %0d",
                   real'(hold_worst) / real'(step), hold_windows, real'(settled_worst) / real'(step), settled_windows,
                   step_window + TRACK_SETTLE_WINDOWS));
    $display("FIGURE tone_hold_error_steps %0.2f", real'(hold_worst) / real'(step));
    $display("FIGURE tone_settled_error_steps %0.2f", real'(settled_worst) / real'(step));
    if (hold_windows < 8 || settled_windows < 2)
      fail($sformatf("tracking bounds: the case reads TONE1_OMEGA in %0d windows before the step and %0d after settling",
                     hold_windows, settled_windows));

    // No jitter at all: the tone estimates stay small, so the templates and
    // dead bands are a few LSB and every bit of a template product can decide
    // a frequency step. TONE1_OMEGA and TONE2_OMEGA are compared with the
    // model in every window.
    phase_name = "tone_quiet";
    reset_dsp_and_wait();
    run_case("tone_quiet");
  endtask

  // RANDOM GAPS
  task automatic test_gaps();
    run_case("gaps");
    phase_name = "gaps_tags";
    reset_dsp_and_wait();
    tag_config(64, 32'h0020_0000);
    log_clear();
    tag_accept_from = dsp_edge + 2;
    tags_start(35);
    repeat (1000) @(negedge dsp_clk);
    tags_stop();
    repeat (64 + SAMPLE_LATENCY + 8) @(negedge dsp_clk);
    begin
      int worst;
      int checked;
      int inputs;
      check_tag_outputs(0, log_count, 1, 64, "gaps with tags", worst, checked);
      inputs = tag_valid_count;
      if (log_count != inputs) fail($sformatf("gaps with tags: %0d output words for %0d input words", log_count, inputs));
      if (checked < 500) fail($sformatf("gaps with tags: only %0d words checked", checked));
      note($sformatf("gaps with tags: %0d words, worst latency %0d + D", checked, worst - 64));
    end
  endtask

  // DSP RESET
  // The end of a dsp reset, seen from the first word accepted after it. The
  // release is the second edge after the pin rose. The reset ends no earlier
  // than RESET_END_MIN edges after the release, and one edge after the
  // reload, which comes within RELOAD_APB_CYCLES of the release. The first
  // word is sampled at the edge after the end.
  task automatic check_reset_end(input int rise_stamp, input int accept, input string what);
    int release_edge;
    int earliest;
    int latest;
    release_edge = rise_stamp + 2;
    earliest = release_edge + RESET_END_MIN + 1;
    latest = release_edge + int'($ceil(real'(RELOAD_APB_CYCLES) * apb_period_ns / dsp_period_ns)) + 2;
    if (latest < earliest) latest = earliest;
    if (accept < earliest)
      fail($sformatf("%s: the dsp reset ended %0d edges after the release, earlier than %0d",
                     what, accept - 1 - release_edge, RESET_END_MIN));
    if (accept > latest)
      fail($sformatf("%s: the dsp reset ended %0d edges after the release, later than a reload %0d apb cycles after it allows",
                     what, accept - 1 - release_edge, RELOAD_APB_CYCLES));
  endtask

  task automatic test_reset_dsp();
    logic [31:0] data;
    bit slverr;
    int fall_stamp;
    int rise_stamp;
    int first;
    int accept;
    int sample_edge;
    int source_lane;
    int worst;
    int checked;
    int reads_error;
    logic [31:0] value;
    bit reading;
    int read_count;
    int read_start [64];
    int read_end [64];
    int read_cycles [64];
    bit read_error [64];
    logic [31:0] read_data [64];

    // every gate closed: traffic stopped, no writes
    run_case("drift");
    phase_name = "gated_reset";
    repeat (600) @(negedge dsp_clk);
    pulse_dsp_reset(8);
    wait_dsp_ready();
    expect_reset_status("status after a dsp reset with the gates closed");
    expect_no_output(600, "after a dsp reset");

    // mid-traffic, with reads that meet the reset
    phase_name = "mid_traffic";
    tag_config(40);
    for (int trial = 0; trial < 8; trial++) begin
      log_clear();
      tags_start();
      repeat (80 + 7 * trial) @(negedge dsp_clk);
      read_count = 0;
      reading = 1'b1;
      fork
        begin
          @(negedge dsp_clk);
          dsp_rst_n = 1'b0;
          fall_stamp = dsp_edge;
          repeat (RESET_MIN + trial % 4) @(negedge dsp_clk);
          dsp_rst_n = 1'b1;
          rise_stamp = dsp_edge;
          repeat (200) @(negedge dsp_clk);
          reading = 1'b0;
        end
        while (reading && read_count < 64) begin
          apb_read(ADDR_DELAY, data, slverr);
          read_start[read_count] = apb_last_start_stamp;
          read_end[read_count] = apb_last_end_stamp;
          read_cycles[read_count] = apb_last_cycles;
          read_error[read_count] = slverr;
          read_data[read_count] = data;
          read_count++;
        end
      join
      tags_stop();
      repeat (40 + SAMPLE_LATENCY + 8) @(negedge dsp_clk);

      first = log_index_after(fall_stamp + 2);
      if (first >= log_count - 2) begin
        fail($sformatf("trial %0d: no output after the dsp reset", trial));
        continue;
      end
      accept = log_stamp[first] + 1 - SAMPLE_LATENCY - 40;
      note($sformatf("trial %0d: pin low %0d cycles, first word accepted %0d cycles after the pin rose",
                     trial, rise_stamp - fall_stamp, accept - (rise_stamp + 1)));
      check_reset_end(rise_stamp, accept, $sformatf("trial %0d", trial));
      if (log_word[first][159:0] !== '0)
        fail($sformatf("trial %0d: the first output after a dsp reset is %h, expected 0 from the cleared window",
                       trial, log_word[first][159:0]));
      // the word of the cycle in which the reset ended must be W1 of the next output
      if (log_stamp[first + 1] != log_stamp[first] + 1 ||
          !tag_decode(log_word[first + 1][159:0], 0, log_stamp[first + 1] + 1, sample_edge, source_lane) ||
          sample_edge != accept || source_lane != 0)
        fail($sformatf("trial %0d: the word sampled at edge %0d, where the reset ended, is not the first output", trial, accept));
      tag_accept_from = accept;
      check_tag_outputs(first + 2, log_count, 3, 40, $sformatf("after dsp reset %0d", trial), worst, checked);
      if (checked < 100) fail($sformatf("trial %0d: %0d words after the reset, expected more", trial, checked));

      // Reads that start once the reload request has had 4 apb cycles to
      // cross and that end before the reset ends must fail in their first
      // access cycle. Reads that start before the pin falls, or well after
      // the end, must see DELAY_INIT.
      reads_error = 0;
      for (int r = 0; r < read_count; r++) begin
        if (read_error[r]) begin
          reads_error++;
          if (read_data[r] !== 32'h0)
            fail($sformatf("trial %0d: a status read with apb_pslverr returned %h, expected 0", trial, read_data[r]));
        end
        if (read_start[r] > fall_stamp + int'(4.0 * apb_period_ns / dsp_period_ns) && read_end[r] < accept) begin
          if (!read_error[r] || read_cycles[r] != 1)
            fail($sformatf("trial %0d: a status read during the dsp reset ended after %0d access cycles with pslverr %0d",
                           trial, read_cycles[r], read_error[r]));
        end else if ((read_end[r] < fall_stamp || read_start[r] > accept + 60) &&
                     (read_error[r] || read_data[r] !== DELAY_MIDDLE)) begin
          fail($sformatf("trial %0d: DELAY read gave %h with pslverr %0d, expected %h", trial, read_data[r],
                         read_error[r], DELAY_MIDDLE));
        end
      end
      if (reads_error == 0) fail($sformatf("trial %0d: no status read ended with apb_pslverr during the dsp reset", trial));
    end

    // A reset pulse just before a write's transfer reaches the dsp side is
    // ended by that transfer, which is the shortest dsp reset there is. The
    // estimator must start again from the first record after it.
    phase_name = "short_reset";
    tag_config(40, DELAY_MIDDLE, 32'h4);
    tags_start();
    for (int trial = 0; trial < 9; trial++) begin
      repeat (300 + 7 * trial) @(negedge dsp_clk);
      value = DELAY_MIDDLE + 32'h8 * (trial + 1);
      fork
        apb_write(ADDR_DELAY_INIT, value);
        begin
          wait (apb_psel);
          repeat (trial % 3) @(negedge dsp_clk);
          pulse_dsp_reset(RESET_MIN);
        end
      join
      // PHASE first, well before the first window update can move C0. Every
      // tag word gives the same record, because its X samples are equal in
      // all lanes and its Y samples are fixed.
      reads_error = 0;
      do begin
        apb_read(ADDR_PHASE, data, slverr);
        reads_error++;
      end while (slverr && reads_error < 60);
      if (slverr)
        fail($sformatf("trial %0d: PHASE reads end with apb_pslverr long after the dsp reset", trial));
      else if (data[15:0] !== first_record_angle(tag_word(0)))
        fail($sformatf("trial %0d: PHASE after a dsp reset is %h, expected %h, the angle of the first record after it",
                       trial, data[15:0], first_record_angle(tag_word(0))));
      apb_expect(ADDR_TONE1_AMP, 32'h0, $sformatf("TONE1_AMP before the first window after dsp reset %0d", trial));
      apb_expect(ADDR_TONE2_AMP, 32'h0, $sformatf("TONE2_AMP before the first window after dsp reset %0d", trial));
    end
    tags_stop();
    repeat (120) @(negedge dsp_clk);

    // odd and even numbers of writes before the reset, and writes during it
    phase_name = "reload";
    tags_start();
    for (int writes = 1; writes <= 4; writes++) begin
      if (writes <= 2) begin
        for (int i = 0; i < writes; i++) begin
          value = DELAY_MIDDLE + 32'h100 * writes + i;
          apb_write(ADDR_DELAY_INIT, value);
        end
        pulse_dsp_reset(RESET_MIN);
      end else begin
        @(negedge dsp_clk);
        dsp_rst_n = 1'b0;
        for (int i = 0; i < writes; i++) begin
          value = DELAY_MIDDLE + 32'h100 * writes + i;
          apb_write(ADDR_DELAY_INIT, value);
        end
        if (writes == 4) apb_write(ADDR_DEPTH, 52);
        @(negedge dsp_clk);
        dsp_rst_n = 1'b1;
      end
      wait_dsp_ready();
      repeat (60) @(negedge dsp_clk);
      expect_delay_status(value, $sformatf("DELAY after %0d writes and a dsp reset", writes));
    end
    tags_stop();
    repeat (120) @(negedge dsp_clk);
    tag_latency_check(52, 3, "DEPTH written during a dsp reset");
  endtask

  // RELOAD WAIT
  task automatic test_reload();
    int fall_stamp;
    int rise_stamp;
    int first;
    int accept;
    int worst;
    int checked;

    // A DELAY_INIT write during a dsp reset reaches the dsp side by the
    // reload, so it must be in effect from the first word accepted after the
    // reset. At D 1 a word meets the distribution register five edges after
    // it was accepted, so a reset that ended before the reload would show in
    // the integer offset of the first words. The release moves in steps of
    // one dsp cycle over RELOAD_APB_CYCLES, so that it meets every phase of
    // the reload transfers, which the APB side repeats while the dsp side
    // waits. The first reload after the release then comes before the 24th
    // quiet edge in some trials and after it in others.
    phase_name = "write_in_reset";
    tag_config(1, 32'h0060_0000);
    tags_start();
    for (int trial = 0; trial < int'(real'(RELOAD_APB_CYCLES) * apb_period_ns / dsp_period_ns); trial++) begin
      int k_new;
      k_new = 2 + trial % 2;
      repeat (60) @(negedge dsp_clk);
      log_clear();
      @(negedge dsp_clk);
      dsp_rst_n = 1'b0;
      fall_stamp = dsp_edge;
      apb_write(ADDR_DELAY_INIT, k_new << 21);
      repeat (trial) @(negedge dsp_clk);
      dsp_rst_n = 1'b1;
      rise_stamp = dsp_edge;
      repeat (200) @(negedge dsp_clk);
      first = log_index_after(fall_stamp + 2);
      if (first >= log_count - 8) begin
        fail($sformatf("trial %0d: too few outputs after the dsp reset", trial));
        continue;
      end
      accept = log_stamp[first] + 1 - SAMPLE_LATENCY - 1;
      note($sformatf("trial %0d: first word accepted %0d cycles after the pin rose", trial, accept - (rise_stamp + 1)));
      check_reset_end(rise_stamp, accept, $sformatf("trial %0d", trial));
      tag_accept_from = accept;
      check_tag_outputs(first, log_count, k_new, 1, $sformatf("DELAY_INIT written during dsp reset %0d", trial), worst, checked);
      if (checked < 100) fail($sformatf("trial %0d: %0d words after the reset, expected more", trial, checked));
    end
    tags_stop();
  endtask

  // APB RESET
  task automatic test_reset_apb();
    logic [31:0] data;
    bit slverr;
    int result;
    int cut;
    string when;
    logic [11:0] unlisted [6] = '{12'h024, 12'h028, 12'h03C, 12'h064, 12'h100, 12'hFFC};

    // register map
    phase_name = "registers";
    apb_expect(ADDR_ID, ID_VALUE, "ID");
    apb_expect(12'h001, ID_VALUE, "ID with byte address bits");
    expect_config_reset("configuration after power-up");
    for (int i = 0; i < CONFIG_COUNT; i++) begin
      apb_write(CONFIG_ADDR[i], 32'hFFFF_FFFF);
      apb_expect(CONFIG_ADDR[i], CONFIG_MASK[i], "all ones");
      if (apb_last_cycles != 1)
        fail($sformatf("read of configuration register %03h took %0d access cycles, expected 1", CONFIG_ADDR[i], apb_last_cycles));
      apb_write(CONFIG_ADDR[i] | 12'h003, 32'h0);
      apb_expect(CONFIG_ADDR[i], 32'h0, "zero, written with byte address bits");
    end
    for (int i = 0; i < STATUS_COUNT; i++) begin
      apb_expect_error(1'b1, STATUS_ADDR[i], "write of a read-only register");
    end
    apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
    for (int i = 0; i < 6; i++) begin
      apb_expect_error(1'b0, unlisted[i], "read of an unlisted address");
      apb_expect_error(1'b1, unlisted[i], "write of an unlisted address");
    end
    write_config_table(CONFIG_RESET);
    apb_read(ADDR_FLAGS, data, slverr);
    if (slverr) fail("FLAGS read ended with apb_pslverr");
    else if ((data & ~STATUS_MASK[3]) != 0) fail($sformatf("FLAGS reserved bits read %h", data));

    // mid-traffic: the dsp side goes on with its shadows until the reload
    phase_name = "mid_traffic";
    reset_dsp_and_wait();
    cut = 0;
    fork
      run_case("apb_reset", 1'b0);
      begin
        wait (case_running);
        while (dsp_edge < case_stamp0 + int'(meta_mem[META_PARAM])) @(negedge dsp_clk);
        @(negedge apb_clk);
        apb_rst_n = 1'b0;
        repeat (int'(meta_mem[META_PARAM + 1])) @(negedge apb_clk);
        apb_rst_n = 1'b1;
        case_cut = dsp_edge;
        cut = dsp_edge;
      end
    join
    if (case_out_index < int'(meta_mem[META_PARAM]) - case_depth - 40)
      fail($sformatf("only %0d words compared before the APB reset", case_out_index));
    check_steering(case_received_first, cut);
    expect_config_reset("configuration after an APB reset in mid-traffic");
    tags_start();
    repeat (80) @(negedge dsp_clk);
    expect_delay_status(DELAY_MIDDLE, "DELAY with the shadows reloaded from reset values");
    tags_stop();
    repeat (400) @(negedge dsp_clk);
    tag_latency_check(300, 3, "DEPTH reset value after an APB reset");

    // first cycle after the reset ends, and the cycle before
    phase_name = "first_cycle";
    for (int trial = 0; trial < 4; trial++) begin
      pulse_apb_reset(RESET_MIN + trial);
      @(negedge apb_clk);
      if (trial % 2 == 1) @(negedge apb_clk);
      apb_transfer(1'b0, ADDR_ID, '0, data, slverr, result, 1'b1);
      if (trial % 2 == 1) when = "in the first cycle after";
      else when = "in the cycle before";
      if (result != APB_DONE || slverr || data !== ID_VALUE)
        fail($sformatf("ID read started %s the reset ended: result %0d, pslverr %0d, data %h",
                       when, result, slverr, data));
      else if (trial % 2 == 1 && apb_last_cycles != 1)
        fail($sformatf("ID read in the first cycle after the reset took %0d access cycles, expected 1", apb_last_cycles));
    end
    for (int trial = 0; trial < 2; trial++) begin
      pulse_apb_reset(RESET_MIN);
      @(negedge apb_clk);
      if (trial == 1) @(negedge apb_clk);
      apb_transfer(1'b1, ADDR_DELAY_INIT, DELAY_MIDDLE + 32'h40 + trial, data, slverr, result, 1'b1);
      if (result != APB_DONE || slverr)
        fail($sformatf("DELAY_INIT write at the end of an APB reset: result %0d, pslverr %0d", result, slverr));
      tags_start();
      repeat (80) @(negedge dsp_clk);
      expect_delay_status(DELAY_MIDDLE + 32'h40 + trial, "DELAY after a write at the end of an APB reset");
      tags_stop();
    end
    pulse_apb_reset(RESET_MIN);
    @(negedge apb_clk);
    @(negedge apb_clk);
    apb_transfer(1'b0, ADDR_FLAGS, '0, data, slverr, result, 1'b1);
    if (result != APB_DONE || slverr)
      fail($sformatf("status read in the first cycle after an APB reset: result %0d, pslverr %0d", result, slverr));

    // An APB reset while the dsp side waits for its reload. The dsp pin is
    // released just after the APB domain has entered reset, so the transfer
    // that the APB reset makes by lowering a high request reaches a dsp side
    // that is out of its own reset. That transfer is no reload, and the dsp
    // reset ends only with the transfer at the end of the APB reset. The dsp
    // pin is held 0 to 7 apb cycles longer in each trial, which changes the
    // level of the request when the APB reset comes.
    phase_name = "apb_in_reload";
    tag_config(40);
    tags_start();
    for (int trial = 0; trial < 8; trial++) begin
      int fall_stamp;
      int release_stamp;
      int first;
      int accept;
      repeat (100) @(negedge dsp_clk);
      log_clear();
      @(negedge dsp_clk);
      dsp_rst_n = 1'b0;
      fall_stamp = dsp_edge;
      repeat (RESET_MIN + trial) @(negedge apb_clk);
      apb_rst_n = 1'b0;
      wait (!apb_sync_model[1]);
      repeat (3) @(negedge dsp_clk);
      dsp_rst_n = 1'b1;
      repeat (6) @(negedge apb_clk);
      apb_rst_n = 1'b1;
      wait (apb_sync_model[1]);
      release_stamp = dsp_edge;
      // the APB reset brings back the reset DEPTH
      repeat (200 + 300 + SAMPLE_LATENCY) @(negedge dsp_clk);
      first = log_index_after(fall_stamp + 2);
      if (first >= log_count) begin
        fail($sformatf("trial %0d: no output after the APB reset", trial));
        continue;
      end
      accept = log_stamp[first] + 1 - SAMPLE_LATENCY - 300;
      note($sformatf("trial %0d: the dsp reset ended %0d cycles after the APB reset", trial, accept - release_stamp));
      if (accept <= release_stamp)
        fail($sformatf("trial %0d: the dsp reset ended %0d cycles before the end of the APB reset, by a transfer of the APB reset",
                       trial, release_stamp - accept));
    end
    tags_stop();
    repeat (120) @(negedge dsp_clk);
  endtask

  // REF RESET
  // Ref resets at every phase of the handshake, at the end of an update and
  // with the acknowledge held high, while a case runs undisturbed.
  task automatic ref_reset_injector();
    int trial;
    int rises;
    int update;
    int release_at;
    trial = 0;
    wait (case_running);
    repeat (1500) @(negedge dsp_clk);
    while (case_running && dsp_edge < case_stamp0 + stim_count - 1500) begin
      if (trial < 12) begin
        // a phase of the handshake: counted in ref cycles from the request
        rises = req_rise_count;
        wait (req_rise_count != rises || !case_running);
        repeat (trial) @(negedge ref_clk);
        pulse_ref_reset(RESET_MIN);
      end else if (trial < 18) begin
        // a release near a steering update
        update = -1;
        for (int p = 0; p < steer_count; p++)
          if (case_stamp0 + 1 + int'(steer_mem[2 * p]) > dsp_edge + 120) begin
            update = case_stamp0 + 1 + int'(steer_mem[2 * p]);
            break;
          end
        if (update < 0) break;
        release_at = update - 30 + 10 * (trial - 12);
        while (dsp_edge < release_at - int'(RESET_MIN * ref_period_ns / dsp_period_ns)) @(negedge dsp_clk);
        pulse_ref_reset(RESET_MIN);
      end else if (trial < 21) begin
        // the acknowledge held high through the reset and dropped near its end
        rises = req_rise_count;
        wait (req_rise_count != rises || !case_running);
        wait (steer_ack || !case_running);
        syn_hold_until = 32'h7fff_ffff;
        @(negedge ref_clk);
        pulse_ref_reset(RESET_MIN);
        syn_hold_until = ref_edge + (trial - 18);
      end else begin
        break;
      end
      trial++;
      repeat (300) @(negedge dsp_clk);
    end
    syn_hold_until = 0;
    note($sformatf("%0d ref resets during the case", trial));
    if (trial < 21) fail($sformatf("only %0d of 21 ref reset trials fitted into the case", trial));
  endtask

  task automatic test_reset_ref();
    fork
      run_case("steer");
      ref_reset_injector();
    join
  endtask

  // POWER-UP WATCH
  // Runs from time 0 in test=reset_min, beside the reset pins. Tag words are
  // driven in every cycle until the APB domain leaves reset, which is before
  // the first configuration transfer with defined values, so none of them may
  // be accepted. An ID read has its access phase running when the APB reset
  // ends.
  int power_apb_release = -1;      // dsp stamp at which the APB domain left reset
  int power_quiet_errors = 0;
  int power_log_base = 0;          // output words logged before the third dsp edge, from the start state
  int power_rise_base = 0;         // steer_req rises before the ref reset ended
  int power_id_result = -1;
  int power_id_end = -1;
  logic [31:0] power_id_data = '0;

  task automatic power_up_watch();
    fork
      begin
        source_mode = SOURCE_TAG;
        tag_gap_percent = 0;
        @(posedge apb_rst_n);
        wait (apb_sync_model[1]);
        power_apb_release = dsp_edge;
        source_mode = SOURCE_IDLE;
      end
      begin
        logic [31:0] data;
        bit slverr;
        @(posedge apb_rst_n);
        apb_transfer(1'b0, ADDR_ID, '0, data, slverr, power_id_result);
        power_id_data = slverr ? 32'hDEAD_0000 : data;
        power_id_end = dsp_edge;
      end
      // outputs quiet from the third dsp edge on
      begin
        while (dsp_edge < 3) @(negedge dsp_clk);
        power_log_base = log_count;
        while (power_apb_release < 0 || dsp_edge < power_apb_release + 700) begin
          if (out_valid !== 1'b0 || out_start !== 1'b0 || out_data !== '0) begin
            if (power_quiet_errors < 4)
              fail($sformatf("power-up: out_valid %b, out_start %b, out_data %h before any word can be accepted",
                             out_valid, out_start, out_data));
            power_quiet_errors++;
          end
          @(negedge dsp_clk);
        end
      end
      // steer_req low from the third ref edge until the ref reset ends
      begin
        while (ref_edge < 3) @(negedge ref_clk);
        while (!ref_sync_model[1]) begin
          if (steer_req !== 1'b0) begin
            if (power_quiet_errors < 4) fail("power-up: steer_req high during the ref reset");
            power_quiet_errors++;
          end
          @(negedge ref_clk);
        end
        power_rise_base = req_rise_count;
      end
    join_none
  endtask

  // MINIMUM RESETS
  task automatic test_reset_min();
    logic [31:0] data;
    bit slverr;
    int result;
    logic [31:0] value;
    int reads_error;
    int reads_value;

    // after all three at their minimum length from the start state, with
    // words at in_valid until the APB reset ended
    phase_name = "power-up";
    load_case("defaults");
    wait (power_id_end >= 0);
    if (power_id_result != APB_DONE || power_id_data !== ID_VALUE)
      fail($sformatf("power-up: the ID read waiting on the APB reset ended with result %0d, data %h",
                     power_id_result, power_id_data));
    else if (power_id_end <= power_apb_release)
      fail("power-up: the ID read ended before the APB reset did");
    expect_config_reset("configuration after minimum resets");
    wait_dsp_ready();
    expect_reset_status("status after minimum resets");
    expect_no_output(400, "after minimum resets");
    if (log_count != power_log_base)
      fail($sformatf("power-up: %0d output words from words that arrived before the APB reset ended",
                     log_count - power_log_base));
    if (req_rise_count != power_rise_base)
      fail($sformatf("power-up: %0d steering words sent, but no word has been accepted", req_rise_count - power_rise_base));
    while (dsp_edge < power_apb_release + 700) @(negedge dsp_clk);
    tag_latency_check(300, 3, "after minimum resets");

    // dsp reset in each cycle of a configuration transfer
    phase_name = "dsp_in_config";
    tag_config(40);
    tags_start();
    for (int offset = 0; offset < 72; offset += 3) begin
      value = DELAY_MIDDLE + 32'h8 * (offset + 1);
      fork
        apb_write(ADDR_DELAY_INIT, value);
        begin
          wait (apb_psel);
          repeat (offset) @(negedge dsp_clk);
          pulse_dsp_reset(RESET_MIN);
        end
      join
      wait_dsp_ready();
      repeat (60) @(negedge dsp_clk);
      expect_delay_status(value, $sformatf("DELAY after a dsp reset %0d cycles into its write", offset));
    end

    // dsp reset in each cycle of a status snapshot
    phase_name = "dsp_in_status";
    reads_error = 0;
    reads_value = 0;
    for (int offset = 0; offset < 72; offset += 3) begin
      fork
        begin
          apb_read(ADDR_DELAY, data, slverr);
          if (slverr) begin
            reads_error++;
            if (data !== 32'h0) fail($sformatf("a status read that met a dsp reset returned %h with apb_pslverr", data));
          end else begin
            reads_value++;
            if (data !== value) fail($sformatf("a status read that met a dsp reset returned %h, expected %h", data, value));
          end
        end
        begin
          wait (apb_psel);
          repeat (offset) @(negedge dsp_clk);
          pulse_dsp_reset(RESET_MIN);
        end
      join
      wait_dsp_ready();
      repeat (60) @(negedge dsp_clk);
    end
    note($sformatf("status reads meeting a dsp reset: %0d with apb_pslverr, %0d with the snapshot", reads_error, reads_value));
    if (reads_error == 0 || reads_value == 0) fail("the sweep did not give both outcomes of a status read meeting a dsp reset");

    // APB reset in each cycle of a configuration write
    phase_name = "apb_in_config";
    for (int offset = 0; offset < 7; offset++) begin
      fork
        apb_transfer(1'b1, ADDR_DELAY_INIT, DELAY_MIDDLE + 32'h1000, data, slverr, result);
        begin
          wait (apb_psel);
          repeat (offset) @(negedge apb_clk);
          pulse_apb_reset(RESET_MIN);
        end
      join
      repeat (4) @(negedge apb_clk);
      expect_config_reset($sformatf("configuration after an APB reset %0d cycles into a write", offset));
      repeat (60) @(negedge dsp_clk);
      expect_delay_status(DELAY_MIDDLE, "DELAY after an APB reset during a write");
      apb_write(ADDR_DEPTH, 40);
    end

    // APB reset in each cycle of a status read
    phase_name = "apb_in_status";
    for (int offset = 0; offset < 7; offset++) begin
      fork
        apb_transfer(1'b0, ADDR_DELAY, '0, data, slverr, result);
        begin
          wait (apb_psel);
          repeat (offset) @(negedge apb_clk);
          pulse_apb_reset(RESET_MIN);
        end
      join
      if (result == APB_DONE && !slverr && data !== DELAY_MIDDLE)
        fail($sformatf("a status read that met an APB reset returned %h, expected %h", data, DELAY_MIDDLE));
      repeat (4) @(negedge apb_clk);
      repeat (60) @(negedge dsp_clk);
      expect_delay_status(DELAY_MIDDLE, $sformatf("DELAY after an APB reset %0d cycles into a status read", offset));
    end
    apb_write(ADDR_DEPTH, 40);

    // all three together in mid-traffic
    phase_name = "together";
    for (int trial = 0; trial < 4; trial++) begin
      tag_config(40, DELAY_MIDDLE + 32'h10, CTRL_STEER);
      repeat (200 + 37 * trial) @(negedge dsp_clk);
      fork
        pulse_dsp_reset(RESET_MIN);
        begin repeat (trial) @(negedge dsp_clk); pulse_apb_reset(RESET_MIN); end
        begin repeat (3 * trial) @(negedge dsp_clk); pulse_ref_reset(RESET_MIN); end
      join
      repeat (4) @(negedge apb_clk);
      expect_config_reset("configuration after three minimum resets");
      wait_dsp_ready();
      repeat (60) @(negedge dsp_clk);
      expect_delay_status(DELAY_MIDDLE, "DELAY after three minimum resets");
    end
    tags_stop();
    repeat (400) @(negedge dsp_clk);
    tag_latency_check(300, 3, "after three minimum resets");
  endtask

  // REQUESTS THAT MEET
  task automatic test_collisions();
    logic [31:0] value;
    int jumps;
    int step;
    int previous_edge;
    int sample_edge;
    int source_lane;
    int latency;
    int depth_now;

    // a configuration write against the reload that ends a dsp reset
    phase_name = "write_and_reload";
    tag_config(40);
    tags_start();
    for (int offset = -8; offset < 80; offset += 4) begin
      value = DELAY_MIDDLE + 32'h10 * (offset + 9);
      fork
        pulse_dsp_reset(RESET_MIN + 2);
        begin
          wait (!dsp_rst_n);
          if (offset < 0) begin
            repeat (RESET_MIN + 2 + offset) @(negedge dsp_clk);
          end else begin
            wait (dsp_rst_n);
            repeat (offset) @(negedge dsp_clk);
          end
          apb_write(ADDR_DELAY_INIT, value);
        end
      join
      wait_dsp_ready();
      repeat (60) @(negedge dsp_clk);
      expect_delay_status(value, $sformatf("DELAY written %0d cycles after the dsp reset pin rose", offset));
    end

    // DEPTH written while words flow: one jump of the read pointer
    phase_name = "depth_jump";
    for (int trial = 0; trial < 2; trial++) begin
      int depth_before;
      int depth_after;
      depth_before = trial == 0 ? 40 : 90;
      depth_after = trial == 0 ? 90 : 25;
      apb_write(ADDR_DEPTH, depth_before);
      repeat (200) @(negedge dsp_clk);
      log_clear();
      repeat (300) @(negedge dsp_clk);
      apb_write(ADDR_DEPTH, depth_after);
      repeat (400) @(negedge dsp_clk);
      jumps = 0;
      previous_edge = -1;
      depth_now = depth_before;
      for (int i = 0; i < log_count; i++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (!tag_decode(log_word[i][159:0], lane, log_stamp[i] + 1, sample_edge, source_lane) || source_lane != lane) begin
            fail($sformatf("DEPTH %0d to %0d: output at dsp %0d lane %0d is not lane %0d of one input word",
                           depth_before, depth_after, log_stamp[i], lane, lane));
            break;
          end
          if (lane > 0) continue;
          if (previous_edge >= 0) begin
            step = sample_edge - previous_edge;
            if (step != 1) begin
              jumps++;
              if (step != 1 - (depth_after - depth_before))
                fail($sformatf("DEPTH %0d to %0d: the read pointer moved by %0d words, expected %0d",
                               depth_before, depth_after, step, 1 - (depth_after - depth_before)));
              depth_now = depth_after;
            end
          end
          latency = log_stamp[i] + 1 - sample_edge;
          if (latency != SAMPLE_LATENCY + 1 + depth_now)
            fail($sformatf("DEPTH %0d to %0d: latency %0d at dsp %0d, expected %0d", depth_before, depth_after,
                           latency, log_stamp[i], SAMPLE_LATENCY + 1 + depth_now));
          previous_edge = sample_edge;
        end
      end
      if (jumps != 1) fail($sformatf("DEPTH %0d to %0d: %0d jumps of the read pointer, expected 1", depth_before, depth_after, jumps));
    end

    // a write of a tone frequency reaches the estimator at the next window
    phase_name = "tone_freq";
    apb_write(ADDR_TONE1_FREQ, 32'h0001_2345);
    apb_write(ADDR_TONE2_FREQ, 32'h0003_4567);
    repeat (600) @(negedge dsp_clk);
    apb_expect(ADDR_TONE1_OMEGA, 32'h0001_2345, "TONE1_OMEGA after a write of TONE1_FREQ");
    apb_expect(ADDR_TONE2_OMEGA, 32'h0003_4567, "TONE2_OMEGA after a write of TONE2_FREQ");

    // a dsp reset during a steering transfer
    phase_name = "dsp_in_steer";
    tag_config(40, DELAY_MIDDLE + 32'h4000, CTRL_STEER);
    for (int trial = 0; trial < 6; trial++) begin
      int rises;
      rises = req_rise_count;
      wait (req_rise_count != rises);
      repeat (trial) @(negedge ref_clk);
      pulse_dsp_reset(RESET_MIN);
      wait_dsp_ready();
    end
    tags_stop();

    // steering updates while a slow synthesizer keeps a transfer pending
    phase_name = "slow_synthesizer";
    reset_dsp_and_wait();
    fork
      run_case("steer");
      begin
        wait (case_running);
        repeat (2000) @(negedge dsp_clk);
        syn_delay_max = 90;
        steer_slow_from = dsp_edge;
        while (dsp_edge < case_stamp0 + stim_count - 3000) @(negedge dsp_clk);
        syn_delay_max = 4;
        steer_slow_to = dsp_edge;
      end
    join
    if (steer_matched >= steer_count)
      fail($sformatf("slow synthesizer: all %0d steering words arrived, so no update met a pending transfer", steer_count), 1'b1);
  endtask
