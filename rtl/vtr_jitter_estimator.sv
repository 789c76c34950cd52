// Two-tone jitter estimator: write-pass fit, read-pass frequency refinement and feedforward.
module vtr_jitter_estimator (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [63:0] record,
  input  logic        record_valid,
  input  logic [9:0]  record_index,
  input  logic [9:0]  port_index,
  input  logic [8:0]  depth,
  input  logic [9:0]  read_index,
  input  logic        read_valid,
  input  logic        ff_enable,
  input  logic        freq_track,
  input  logic [2:0]  ga,
  input  logic [3:0]  fs,
  input  logic [23:0] tone1_freq,
  input  logic [23:0] tone2_freq,
  input  logic [1:0]  tone_freq_load,
  output logic [23:0] ff_delay,
  output logic [31:0] amp1,
  output logic [31:0] amp2,
  output logic [23:0] omega1,
  output logic [23:0] omega2,
  output logic [15:0] phase
);

  localparam int WRITE_LENGTH = 15;              // E1 to E15 before the window sums
  localparam int READ_FIRST = 16;                // bank read
  localparam int READ_LAST = 22;                 // the stage before the frequency sums
  localparam logic [9:0] FF_INDEX_OFFSET = 10'd5;

  // read_index and read_valid are not used. The feedforward derives its own
  // index from port_index, so that its pipeline starts six edges before the
  // read address loads.

  // SHADOW COPIES
  // The configuration shadows sit in the APB register block, far from the
  // estimator. Each is used from a local copy one edge behind it, so that no
  // update path starts at a shadow. Only the reset load of OMEGA takes the
  // tone words straight, so that OMEGA is known from the first reset edge.
  logic [8:0]  depth_copy;
  logic        ff_enable_copy;
  logic        freq_track_copy;
  logic [2:0]  ga_copy;
  logic [3:0]  fs_copy;
  logic [23:0] tone_freq [2];
  logic [1:0]  tone_freq_load_copy;

  always_ff @(posedge clk) begin
    depth_copy <= depth;
    ff_enable_copy <= ff_enable;
    freq_track_copy <= freq_track;
    ga_copy <= ga;
    fs_copy <= fs;
    tone_freq[0] <= tone1_freq;
    tone_freq[1] <= tone2_freq;
    tone_freq_load_copy <= tone_freq_load;
  end

  logic [7:0] position;
  logic [1:0] window;

  assign position = record_index[7:0];
  assign window = record_index[9:8];

  // WINDOW START
  // A window starts at the record of position 0, once the first valid record has
  // been seen. The tone phase table entry of the window is written then.
  logic        running;
  logic        have_previous;
  logic        window_start;
  logic        previous_ok;
  logic [1:0]  pending;
  logic [23:0] omega [2];
  logic [23:0] omega_next [2];
  logic [23:0] start_phase [2];
  logic [23:0] start_omega [2];
  logic [23:0] start_phase_next [2];
  logic [23:0] table_phase [4][2];
  logic [23:0] table_omega [4][2];
  logic        frequency_update;
  logic [23:0] frequency_step [2];

  // Until the first record after a reset the frequency words follow the
  // shadows, so that a dsp reset ended by a transfer of random values at
  // power-up is mended by the transfer at the end of the APB reset.
  assign window_start = (position == 8'd0) && (running || record_valid);
  assign previous_ok = (position == 8'd0) ? running : have_previous;

  for (genvar t = 0; t < 2; t++) begin : g_start
    assign omega_next[t] = (pending[t] || tone_freq_load_copy[t]) ? tone_freq[t] : omega[t];
    assign start_phase_next[t] = start_phase[t] + {start_omega[t][15:0], 8'd0};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      have_previous <= 1'b0;
      pending <= '0;
      omega[0] <= tone1_freq;
      omega[1] <= tone2_freq;
      for (int t = 0; t < 2; t++) begin
        start_phase[t] <= '0;
        start_omega[t] <= '0;
      end
      for (int w = 0; w < 4; w++) begin
        for (int t = 0; t < 2; t++) begin
          table_phase[w][t] <= '0;
          table_omega[w][t] <= '0;
        end
      end
    end else begin
      running <= running || record_valid;
      have_previous <= previous_ok;
      for (int t = 0; t < 2; t++) begin
        if (window_start) begin
          pending[t] <= 1'b0;
          omega[t] <= omega_next[t];
          start_phase[t] <= start_phase_next[t];
          start_omega[t] <= omega_next[t];
          table_phase[window][t] <= start_phase_next[t];
          table_omega[window][t] <= omega_next[t];
        end else begin
          pending[t] <= pending[t] || tone_freq_load_copy[t];
          if (!running) begin
            omega[t] <= tone_freq[t];
          end else if (frequency_update) begin
            omega[t] <= omega[t] + frequency_step[t];
          end
        end
      end
    end
  end

  assign omega1 = omega[0];
  assign omega2 = omega[1];

  // ESTIMATES
  logic signed [15:0] c0;
  logic signed [15:0] amplitude [4];             // A1, B1, A2, B2
  logic signed [15:0] table_amplitude [4][4];
  logic signed [15:0] table_c0 [4];
  logic [3:0]         complete;

  assign amp1 = {amplitude[1], amplitude[0]};
  assign amp2 = {amplitude[3], amplitude[2]};
  assign phase = c0;

  // WRITE PASS CONTROL
  logic [WRITE_LENGTH:1] write_live;
  logic [WRITE_LENGTH:1] read_request;           // window w - 1 is to be read beside this record
  logic [9:0]            write_index [1:WRITE_LENGTH];
  logic signed [17:0]    write_x;
  logic signed [17:0]    write_y;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_live <= '0;
      read_request <= '0;
      for (int s = 1; s <= WRITE_LENGTH; s++) begin
        write_index[s] <= '0;
      end
    end else begin
      write_live[1] <= record_valid;
      read_request[1] <= previous_ok && freq_track_copy;
      for (int s = 2; s <= WRITE_LENGTH; s++) begin
        read_request[s] <= read_request[s-1];
      end
      write_live[2] <= write_live[1] && (write_x != 18'sd0 || write_y != 18'sd0);
      for (int s = 3; s <= WRITE_LENGTH; s++) begin
        write_live[s] <= write_live[s-1];
      end
      write_index[1] <= record_index;
      for (int s = 2; s <= WRITE_LENGTH; s++) begin
        write_index[s] <= write_index[s-1];
      end
    end
  end

  // WRITE PASS DATA
  logic write_clk;

  vtr_clock_gate u_write_gate (
    .clk(clk),
    .enable(record_valid || (|write_live[WRITE_LENGTH-1:1]) || rst),
    .test_enable(scan_en),
    .gated_clk(write_clk)
  );

  // E1 polarizations added and turned into the right half plane. Both signs of
  // each sum are formed in parallel, so the turn costs no second carry chain.
  logic signed [16:0] sum_x;
  logic signed [16:0] sum_y;
  logic signed [17:0] sum_x_negated;
  logic signed [17:0] sum_y_negated;
  logic               write_half;

  assign sum_x = 17'(signed'(record[15:0])) + 17'(signed'(record[47:32]));
  assign sum_y = 17'(signed'(record[31:16])) + 17'(signed'(record[63:48]));
  assign sum_x_negated = -18'(signed'(record[15:0])) - 18'(signed'(record[47:32]));
  assign sum_y_negated = -18'(signed'(record[31:16])) - 18'(signed'(record[63:48]));

  always_ff @(posedge write_clk) begin
    write_half <= sum_x[16];
    write_x <= sum_x[16] ? sum_x_negated : 18'(sum_x);
    write_y <= sum_x[16] ? sum_y_negated : 18'(sum_y);
  end

  // E2 to E14 residual angle
  logic [15:0] predict_offset;
  logic [63:0] predict_terms;
  logic [1:0]  predict_carry;
  logic [15:0] write_residual;

  vtr_cordic u_write_cordic (
    .clk(write_clk),
    .x(write_x),
    .y(write_y),
    .half(write_half),
    .offset(predict_offset),
    .offset_terms(predict_terms),
    .offset_carry(predict_carry),
    .angle(write_residual)
  );

  // E9 window entry, E10 tone phases, E11 tables, E12 products, E13 prediction
  logic [23:0]        write_entry_phase [2];
  logic [23:0]        write_entry_omega [2];
  logic               write_entry_first;
  logic [23:0]        write_phase [2];
  logic [7:0]         write_lookup [2];
  logic signed [7:0]  write_cos_next [2];
  logic signed [7:0]  write_sin_next [2];
  logic signed [7:0]  write_cos [11:14][2];
  logic signed [7:0]  write_sin [11:14][2];
  logic signed [23:0] predict_product [4];
  logic signed [15:0] predict_c0;
  logic [8:0]         predict_low;

  always_ff @(posedge clk) begin
    write_entry_first <= write_index[8][7:0] == 8'd0;
    for (int t = 0; t < 2; t++) begin
      write_entry_phase[t] <= table_phase[write_index[8][9:8]][t];
      write_entry_omega[t] <= table_omega[write_index[8][9:8]][t];
      if (write_entry_first) begin
        write_phase[t] <= write_entry_phase[t];
      end else begin
        write_phase[t] <= write_phase[t] + write_entry_omega[t];
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_write_table
    assign write_lookup[t] = write_phase[t][23:16];

    vtr_tone_table u_table (
      .phase(write_lookup[t]),
      .cosine(write_cos_next[t]),
      .sine(write_sin_next[t])
    );
  end

  // The floor of the product sum over 2^7 is taken as the sum of the upper
  // parts plus the carry of the lower 7 bits, so no stage holds a 26-bit adder.
  assign predict_low = 9'(predict_product[0][6:0]) + 9'(predict_product[1][6:0]) + 9'(predict_product[2][6:0]) + 9'(predict_product[3][6:0]);

  always_ff @(posedge write_clk) begin
    for (int t = 0; t < 2; t++) begin
      write_cos[11][t] <= write_cos_next[t];
      write_sin[11][t] <= write_sin_next[t];
      for (int s = 12; s <= 14; s++) begin
        write_cos[s][t] <= write_cos[s-1][t];
        write_sin[s][t] <= write_sin[s-1][t];
      end
    end
    predict_product[0] <= amplitude[0] * write_cos[11][0];
    predict_product[1] <= amplitude[1] * write_sin[11][0];
    predict_product[2] <= amplitude[2] * write_cos[11][1];
    predict_product[3] <= amplitude[3] * write_sin[11][1];
    predict_c0 <= c0;
    predict_offset <= predict_c0;
    for (int k = 0; k < 4; k++) begin
      predict_terms[16*k +: 16] <= predict_product[k][22:7];
    end
    predict_carry <= predict_low[8:7];
  end

  // E14 prediction for the bank, E15 residual products and the record's angle
  logic [15:0]        theta_hat;
  logic signed [15:0] residual;
  logic signed [23:0] residual_product [4];
  logic signed [15:0] residual_copy;
  logic [15:0]        write_theta;

  assign residual = write_residual;

  always_ff @(posedge write_clk) begin
    theta_hat <= predict_offset + predict_terms[15:0] + predict_terms[31:16] + predict_terms[47:32] + predict_terms[63:48] + 16'(predict_carry);
    residual_product[0] <= residual * write_cos[14][0];
    residual_product[1] <= residual * write_sin[14][0];
    residual_product[2] <= residual * write_cos[14][1];
    residual_product[3] <= residual * write_sin[14][1];
    residual_copy <= residual;
    write_theta <= residual + theta_hat;
  end

  // C0 START
  // C0 starts at the angle of the first record after reset that is not
  // skipped, which is that record's residual, because every estimate is zero
  // until then. That record and the four behind it were predicted before C0
  // started, so they are left out of the window sums.
  logic         c0_started;
  logic         c0_start;
  logic [12:15] predict_started;

  assign c0_start = write_live[WRITE_LENGTH] && !c0_started;

  always_ff @(posedge clk) begin
    if (rst) begin
      c0_started <= 1'b0;
      predict_started <= '0;
    end else begin
      c0_started <= c0_started || c0_start;
      predict_started <= {c0_started, predict_started[12:14]};
    end
  end

  // MEMORY
  // The bank holds each record's angle and its live bit, so that the read pass
  // needs no CORDIC of its own. Both banks take the address of the record in E15.
  // Window w is written to bank w mod 2 while the other bank, holding window
  // w - 1, is read, so no bank sees two accesses in one cycle.
  logic        writing;
  logic        reading;
  logic [63:0] bank_data [2];

  assign writing = !rst && running;
  assign reading = !rst && read_request[WRITE_LENGTH];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic bank_write;
    logic bank_read;

    assign bank_write = writing && (write_index[WRITE_LENGTH][8] == 1'(b));
    assign bank_read = reading && (write_index[WRITE_LENGTH][8] != 1'(b));

    vtr_ram_sp_256x64 u_ram (
      .clk(clk),
      .enable(bank_write || bank_read),
      .write_enable(bank_write),
      .address(write_index[WRITE_LENGTH][7:0]),
      .write_data({47'd0, write_live[WRITE_LENGTH], write_theta}),
      .read_data(bank_data[b])
    );
  end

  // E16 WINDOW SUMS
  // Each 32-bit sum is kept as a 24-bit lower part and an 8-bit upper part. The
  // carry out of the lower part enters the upper part one cycle later, and the
  // update adds the last one. A record is summed only if its prediction used a
  // started C0 (see C0 START).
  logic               sum_first;
  logic               sum_live;
  logic signed [23:0] sum0;
  logic [23:0]        sum_low [4];               // S1c, S1s, S2c, S2s
  logic signed [7:0]  sum_high [4];
  logic [3:0]         sum_carry;
  logic [24:0]        sum_low_next [4];
  logic signed [7:0]  term_high [4];

  assign sum_first = write_index[WRITE_LENGTH][7:0] == 8'd0;
  assign sum_live = write_live[WRITE_LENGTH] && predict_started[WRITE_LENGTH];

  for (genvar k = 0; k < 4; k++) begin : g_sum
    assign term_high[k] = {8{residual_product[k][23]}};
    assign sum_low_next[k] = (sum_first ? 25'd0 : 25'(sum_low[k])) + 25'(residual_product[k][23:0]);
  end

  always_ff @(posedge clk) begin
    if (sum_first) begin
      sum0 <= sum_live ? 24'(residual_copy) : 24'sd0;
    end else if (sum_live) begin
      sum0 <= sum0 + 24'(residual_copy);
    end
    for (int k = 0; k < 4; k++) begin
      if (sum_first && !sum_live) begin
        sum_low[k] <= '0;
        sum_high[k] <= '0;
        sum_carry[k] <= 1'b0;
      end else if (sum_first) begin
        sum_low[k] <= sum_low_next[k][23:0];
        sum_high[k] <= term_high[k];
        sum_carry[k] <= sum_low_next[k][24];
      end else if (sum_live) begin
        sum_low[k] <= sum_low_next[k][23:0];
        sum_high[k] <= sum_high[k] + term_high[k] + 8'(sum_carry[k]);
        sum_carry[k] <= sum_low_next[k][24];
      end
    end
  end

  // E17 STEPS
  // The update is split over two edges: the steps are registered first, and
  // the add and the saturation follow alone.
  logic               update;
  logic [1:0]         update_window;
  logic signed [31:0] sum_tone [4];
  logic signed [15:0] c0_step;
  logic signed [17:0] amplitude_step [4];

  for (genvar k = 0; k < 4; k++) begin : g_sum_tone
    assign sum_tone[k] = {sum_high[k] + 8'(sum_carry[k]), sum_low[k]};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update <= 1'b0;
      update_window <= '0;
    end else begin
      update <= write_index[WRITE_LENGTH][7:0] == 8'hff;
      update_window <= write_index[WRITE_LENGTH][9:8];
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      c0_step <= 16'(sum0 >>> 8);
      for (int k = 0; k < 4; k++) begin
        amplitude_step[k] <= 18'((sum_tone[k] >>> 14) >>> ga_copy);
      end
    end
  end

  // E18 UPDATE
  logic               commit;
  logic [1:0]         commit_window;
  logic signed [15:0] c0_next;
  logic signed [15:0] amplitude_next [4];
  logic signed [18:0] amplitude_sum [4];

  assign c0_next = c0 + c0_step;

  for (genvar k = 0; k < 4; k++) begin : g_amplitude
    assign amplitude_sum[k] = 19'(amplitude[k]) + 19'(amplitude_step[k]);
    assign amplitude_next[k] = (amplitude_sum[k] > 19'sd32767) ? 16'sh7fff
                             : (amplitude_sum[k] < -19'sd32768) ? -16'sh8000
                             : amplitude_sum[k][15:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      commit <= 1'b0;
      commit_window <= '0;
    end else begin
      commit <= update;
      commit_window <= update_window;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      c0 <= '0;
    end else if (c0_start) begin
      c0 <= residual_copy;
    end else if (commit) begin
      c0 <= c0_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      complete <= '0;
      for (int k = 0; k < 4; k++) begin
        amplitude[k] <= '0;
      end
      for (int w = 0; w < 4; w++) begin
        table_c0[w] <= '0;
        for (int k = 0; k < 4; k++) begin
          table_amplitude[w][k] <= '0;
        end
      end
    end else if (commit) begin
      table_c0[commit_window] <= c0_next;
      for (int k = 0; k < 4; k++) begin
        amplitude[k] <= amplitude_next[k];
        table_amplitude[commit_window][k] <= amplitude_next[k];
      end
      complete[commit_window] <= 1'b1;
      complete[commit_window + 2'd2] <= 1'b0;
    end
  end

  // READ PASS CONTROL
  // The bank is read at E16. Each angle of window w is compared with the
  // prediction from window w - 1's table entries at window w's tone phases.
  logic [READ_LAST:READ_FIRST]   read_on;
  logic [READ_LAST:READ_FIRST+1] read_live;
  logic [9:0]                    read_position [READ_FIRST:READ_LAST];
  logic                          read_stored;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_on <= '0;
      read_live <= '0;
      for (int s = READ_FIRST; s <= READ_LAST; s++) begin
        read_position[s] <= '0;
      end
    end else begin
      read_on[READ_FIRST] <= reading;
      read_position[READ_FIRST] <= write_index[WRITE_LENGTH];
      for (int s = READ_FIRST + 1; s <= READ_LAST; s++) begin
        read_on[s] <= read_on[s-1];
        read_position[s] <= read_position[s-1];
      end
      read_live[READ_FIRST+1] <= read_on[READ_FIRST] && read_stored;
      for (int s = READ_FIRST + 2; s <= READ_LAST; s++) begin
        read_live[s] <= read_live[s-1];
      end
    end
  end

  // E16 window entry, E17 tone phases of window w
  logic [1:0]  read_window;
  logic [23:0] read_entry_phase [2];
  logic [23:0] read_entry_omega [2];
  logic        read_entry_first;
  logic [23:0] read_phase [2];

  assign read_window = write_index[WRITE_LENGTH][9:8] - 2'd1;

  always_ff @(posedge clk) begin
    read_entry_first <= write_index[WRITE_LENGTH][7:0] == 8'd0;
    for (int t = 0; t < 2; t++) begin
      read_entry_phase[t] <= table_phase[read_window][t];
      read_entry_omega[t] <= table_omega[read_window][t];
      if (read_entry_first) begin
        read_phase[t] <= read_entry_phase[t];
      end else begin
        read_phase[t] <= read_phase[t] + read_entry_omega[t];
      end
    end
  end

  // READ PASS DATA
  logic read_clk;

  vtr_clock_gate u_read_gate (
    .clk(clk),
    .enable((|read_on[READ_LAST-1:READ_FIRST]) || rst),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  // E17 angle, E18 tables and window w - 1's estimates, E19 products
  logic [63:0]        read_word;
  logic [15:0]        read_theta [17:20];
  logic [1:0]         read_set;
  logic [7:0]         read_lookup [2];
  logic signed [7:0]  read_cos_next [2];
  logic signed [7:0]  read_sin_next [2];
  logic signed [7:0]  read_cos [2];
  logic signed [7:0]  read_sin [2];
  logic signed [15:0] read_amplitude [4];
  logic signed [15:0] read_c0 [18:20];
  logic signed [23:0] read_product [8];
  logic [15:0]        read_magnitude [2];        // max(|A|, |B|) + min(|A|, |B|) / 2
  logic [15:0]        read_absolute [4];

  assign read_word = bank_data[!read_position[READ_FIRST][8]];
  assign read_stored = read_word[16];
  assign read_set = read_position[17][9:8] - 2'd2;

  for (genvar k = 0; k < 4; k++) begin : g_read_absolute
    assign read_absolute[k] = read_amplitude[k][15] ? 16'(-read_amplitude[k]) : 16'(read_amplitude[k]);
  end

  for (genvar t = 0; t < 2; t++) begin : g_read_table
    assign read_lookup[t] = read_phase[t][23:16];

    vtr_tone_table u_table (
      .phase(read_lookup[t]),
      .cosine(read_cos_next[t]),
      .sine(read_sin_next[t])
    );
  end

  always_ff @(posedge read_clk) begin
    read_theta[17] <= read_word[15:0];
    for (int s = 18; s <= 20; s++) begin
      read_theta[s] <= read_theta[s-1];
    end
    for (int t = 0; t < 2; t++) begin
      read_cos[t] <= read_cos_next[t];
      read_sin[t] <= read_sin_next[t];
    end
    for (int k = 0; k < 4; k++) begin
      read_amplitude[k] <= table_amplitude[read_set][k];
    end
    read_c0[18] <= table_c0[read_set];
    read_c0[19] <= read_c0[18];
    read_c0[20] <= read_c0[19];
    read_product[0] <= read_amplitude[0] * read_cos[0];
    read_product[1] <= read_amplitude[1] * read_sin[0];
    read_product[2] <= read_amplitude[2] * read_cos[1];
    read_product[3] <= read_amplitude[3] * read_sin[1];
    read_product[4] <= read_amplitude[1] * read_cos[0];
    read_product[5] <= read_amplitude[0] * read_sin[0];
    read_product[6] <= read_amplitude[3] * read_cos[1];
    read_product[7] <= read_amplitude[2] * read_sin[1];
    for (int t = 0; t < 2; t++) begin
      if (read_absolute[2*t] > read_absolute[2*t + 1]) begin
        read_magnitude[t] <= read_absolute[2*t] + (read_absolute[2*t + 1] >> 1);
      end else begin
        read_magnitude[t] <= read_absolute[2*t + 1] + (read_absolute[2*t] >> 1);
      end
    end
  end

  // E20 upper parts and lower carries, as in the write pass
  logic [8:0]         read_low;
  logic [15:0]        read_terms [4];
  logic [1:0]         read_carry;
  logic signed [17:0] template_plus [2];
  logic signed [17:0] template_minus [2];
  logic [1:0]         template_borrow;

  assign read_low = 9'(read_product[0][6:0]) + 9'(read_product[1][6:0]) + 9'(read_product[2][6:0]) + 9'(read_product[3][6:0]);

  always_ff @(posedge read_clk) begin
    for (int k = 0; k < 4; k++) begin
      read_terms[k] <= read_product[k][22:7];
    end
    read_carry <= read_low[8:7];
    for (int t = 0; t < 2; t++) begin
      template_plus[t] <= 18'(signed'(read_product[4 + 2*t][23:7]));
      template_minus[t] <= 18'(signed'(read_product[5 + 2*t][23:7]));
      template_borrow[t] <= read_product[4 + 2*t][6:0] < read_product[5 + 2*t][6:0];
    end
  end

  // E21 residual and templates
  logic signed [15:0] read_residual;
  logic signed [17:0] template [2];

  always_ff @(posedge read_clk) begin
    read_residual <= read_theta[20] - read_c0[20] - read_terms[0] - read_terms[1] - read_terms[2] - read_terms[3] - 16'(read_carry);
    for (int t = 0; t < 2; t++) begin
      template[t] <= template_plus[t] - template_minus[t] - 18'(template_borrow[t]);
    end
  end

  // E22 products, with each template split into 9-bit halves
  logic signed [26:0] frequency_low [2];
  logic signed [26:0] frequency_high [2];

  always_ff @(posedge read_clk) begin
    for (int t = 0; t < 2; t++) begin
      frequency_low[t] <= read_residual * $signed({1'b0, template[t][8:0]});
      frequency_high[t] <= read_residual * $signed(template[t][17:9]);
    end
  end

  // E23 FREQUENCY SUMS
  // 42-bit sums kept as a 24-bit lower part, an 18-bit upper part and the
  // lower part's carry, which enters the upper part one cycle later.
  logic               frequency_first;
  logic               frequency_live;
  logic [23:0]        frequency_sum_low [2];
  logic signed [17:0] frequency_sum_high [2];
  logic [1:0]         frequency_sum_carry [2];
  logic signed [41:0] frequency_term_low [2];
  logic signed [41:0] frequency_term_high [2];
  logic [25:0]        frequency_low_next [2];

  assign frequency_first = read_position[READ_LAST][7:0] == 8'd0;
  assign frequency_live = read_live[READ_LAST];

  for (genvar t = 0; t < 2; t++) begin : g_frequency
    assign frequency_term_low[t] = 42'(frequency_low[t]);
    assign frequency_term_high[t] = 42'(frequency_high[t]) <<< 9;
    assign frequency_low_next[t] = (frequency_first ? 26'd0 : 26'(frequency_sum_low[t])) + 26'(frequency_term_low[t][23:0]) + 26'(frequency_term_high[t][23:0]);
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      if (frequency_first && !frequency_live) begin
        frequency_sum_low[t] <= '0;
        frequency_sum_high[t] <= '0;
        frequency_sum_carry[t] <= '0;
      end else if (frequency_first) begin
        frequency_sum_low[t] <= frequency_low_next[t][23:0];
        frequency_sum_high[t] <= frequency_term_low[t][41:24] + frequency_term_high[t][41:24];
        frequency_sum_carry[t] <= frequency_low_next[t][25:24];
      end else if (frequency_live) begin
        frequency_sum_low[t] <= frequency_low_next[t][23:0];
        frequency_sum_high[t] <= frequency_sum_high[t] + frequency_term_low[t][41:24] + frequency_term_high[t][41:24] + 18'(frequency_sum_carry[t]);
        frequency_sum_carry[t] <= frequency_low_next[t][25:24];
      end
    end
  end

  // E24 SIGN, E25 FREQUENCY UPDATE
  // The window's word is refined only if the read pass ran over all of it,
  // and only where the sum leaves the dead band of +-M 2^16.
  logic               whole;
  logic               sums_final;
  logic               read_update;
  logic signed [17:0] frequency_total_high [2];
  logic signed [41:0] frequency_total [2];
  logic signed [41:0] dead_band_high [2];
  logic signed [41:0] dead_band_low [2];
  logic signed [16:0] magnitude_negated [2];
  logic [1:0]         frequency_positive;
  logic [1:0]         frequency_negative;

  for (genvar t = 0; t < 2; t++) begin : g_sign
    assign frequency_total_high[t] = frequency_sum_high[t] + 18'(frequency_sum_carry[t]);
    assign frequency_total[t] = {frequency_total_high[t], frequency_sum_low[t]};
    assign dead_band_high[t] = {10'd0, read_magnitude[t], 16'd0};
    assign dead_band_low[t] = {{9{magnitude_negated[t][16]}}, magnitude_negated[t], 16'd0};
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      magnitude_negated[t] <= -17'(read_magnitude[t]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      whole <= 1'b0;
      sums_final <= 1'b0;
      read_update <= 1'b0;
      frequency_positive <= '0;
      frequency_negative <= '0;
    end else begin
      whole <= frequency_first ? read_on[READ_LAST] : whole && read_on[READ_LAST];
      sums_final <= read_position[READ_LAST][7:0] == 8'hff;
      read_update <= sums_final && whole;
      for (int t = 0; t < 2; t++) begin
        frequency_negative[t] <= frequency_total[t] < dead_band_low[t];
        frequency_positive[t] <= frequency_total[t] > dead_band_high[t];
      end
    end
  end

  assign frequency_update = read_update && freq_track_copy;

  for (genvar t = 0; t < 2; t++) begin : g_step
    assign frequency_step[t] = frequency_negative[t] ? -(24'd1 << fs_copy)
                             : frequency_positive[t] ? (24'd1 << fs_copy)
                             : 24'd0;
  end

  // FEEDFORWARD
  // F0 index j of the word whose read_index loads six edges later, less one.
  logic [8:0]         ff_depth;
  logic [9:0]         ff_index;
  logic [1:0]         ff_window [1:2];
  logic [7:0]         ff_position [1:2];
  logic [23:0]        ff_entry_phase [2];
  logic [23:0]        ff_entry_omega [2];
  logic [7:0]         ff_lookup [2];
  logic signed [7:0]  ff_cos_next [2];
  logic signed [7:0]  ff_sin_next [2];
  logic signed [7:0]  ff_cos [2];
  logic signed [7:0]  ff_sin [2];
  logic               use_previous;
  logic               use_previous_next;
  logic [3:0]         complete_next;
  logic [1:0]         ff_entry;
  logic               ff_bypass;
  logic signed [15:0] ff_amplitude [4];
  logic signed [23:0] ff_product [4];
  logic signed [9:0]  ff_low;
  logic signed [16:0] ff_terms [4];
  logic signed [2:0]  ff_carry;
  logic signed [19:0] ff_scaled;

  assign ff_depth = (depth_copy == 9'd0) ? 9'd1 : depth_copy;

  // The depth is unknown until the first shadow load, so the index registers
  // are reset to keep the amplitude choice known from the end of reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ff_index <= '0;
    end else begin
      ff_index <= port_index + FF_INDEX_OFFSET - 10'(ff_depth);
    end
  end

  // F1 table entry, F2 tone phases, advanced by OMEGA from the window's first word
  logic        ff_first;
  logic [23:0] ff_phase [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      ff_window[1] <= '0;
      ff_position[1] <= '0;
      ff_first <= 1'b0;
      ff_window[2] <= '0;
      ff_position[2] <= '0;
    end else begin
      ff_window[1] <= ff_index[9:8];
      ff_position[1] <= ff_index[7:0];
      ff_first <= ff_index[7:0] == 8'd0;
      ff_window[2] <= ff_window[1];
      ff_position[2] <= ff_position[1];
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      ff_entry_phase[t] <= table_phase[ff_index[9:8]][t];
      ff_entry_omega[t] <= table_omega[ff_index[9:8]][t];
      if (rst) begin
        ff_phase[t] <= '0;
      end else if (ff_first) begin
        ff_phase[t] <= ff_entry_phase[t];
      end else begin
        ff_phase[t] <= ff_phase[t] + ff_entry_omega[t];
      end
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_ff_lookup
    assign ff_lookup[t] = ff_phase[t][23:16];
  end

  // F3 tables and the amplitude set, chosen at the first word of the window.
  // The choice sees the completion flags and the table as they are after
  // this edge, so an entry written now is taken through the bypass.
  always_comb begin
    complete_next = complete;
    if (commit) begin
      complete_next[commit_window] = 1'b1;
      complete_next[commit_window + 2'd2] = 1'b0;
    end
  end

  for (genvar t = 0; t < 2; t++) begin : g_ff_table
    vtr_tone_table u_table (
      .phase(ff_lookup[t]),
      .cosine(ff_cos_next[t]),
      .sine(ff_sin_next[t])
    );
  end

  assign use_previous_next = (ff_position[2] == 8'd0) ? !complete_next[ff_window[2]] : use_previous;
  assign ff_entry = ff_window[2] - 2'(use_previous_next);
  assign ff_bypass = commit && (commit_window == ff_entry);

  always_ff @(posedge clk) begin
    if (rst) begin
      use_previous <= 1'b0;
    end else begin
      use_previous <= use_previous_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 2; t++) begin
      ff_cos[t] <= ff_cos_next[t];
      ff_sin[t] <= ff_sin_next[t];
    end
    for (int k = 0; k < 4; k++) begin
      ff_amplitude[k] <= ff_bypass ? amplitude_next[k] : table_amplitude[ff_entry][k];
    end
  end

  // F4 products
  always_ff @(posedge clk) begin
    ff_product[0] <= ff_amplitude[0] * ff_cos[0];
    ff_product[1] <= ff_amplitude[1] * ff_sin[0];
    ff_product[2] <= ff_amplitude[2] * ff_cos[1];
    ff_product[3] <= ff_amplitude[3] * ff_sin[1];
  end

  // F5 upper parts and the lower carry: -(s >>> 7) is (127 - s) >>> 7, which
  // is the carry of 127 less the lower parts, less the upper parts.
  assign ff_low = 10'sd127 - 10'(ff_product[0][6:0]) - 10'(ff_product[1][6:0]) - 10'(ff_product[2][6:0]) - 10'(ff_product[3][6:0]);

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      ff_terms[k] <= ff_product[k][23:7];
    end
    ff_carry <= 3'(ff_low >>> 7);
  end

  // F6 delay units and saturation
  assign ff_scaled = 20'(ff_carry) - 20'(ff_terms[0]) - 20'(ff_terms[1]) - 20'(ff_terms[2]) - 20'(ff_terms[3]);

  always_ff @(posedge clk) begin
    if (rst || !ff_enable_copy) begin
      ff_delay <= '0;
    end else if (ff_scaled > 20'sd131071) begin
      ff_delay <= 24'h7fffff;
    end else if (ff_scaled < -20'sd131072) begin
      ff_delay <= 24'h800000;
    end else begin
      ff_delay <= {ff_scaled[17:0], 6'd0};
    end
  end

endmodule
