`timescale 1ps/1ps
// Crossing testbench of the APB registers and the steering synchronizer.
module vtr_apb_regs_tb;

  localparam int DSP_PERIOD = 909;
  localparam int APB_PERIOD = 10000;
  localparam int REF_PERIOD = 6400;
  localparam int RESET_CYCLES = 4;
  localparam int STEER_FIRST_GAP = 256;           // dsp cycles from a reset end to the first steering word

  localparam logic [11:0] ID          = 12'h000;
  localparam logic [11:0] CTRL        = 12'h004;
  localparam logic [11:0] DEPTH       = 12'h008;
  localparam logic [11:0] LOOP_GAIN   = 12'h00C;
  localparam logic [11:0] STEER_GAIN  = 12'h010;
  localparam logic [11:0] DELAY_INIT  = 12'h014;
  localparam logic [11:0] TONE1_FREQ  = 12'h018;
  localparam logic [11:0] TONE2_FREQ  = 12'h01C;
  localparam logic [11:0] EST_GAIN    = 12'h020;
  localparam logic [11:0] DELAY       = 12'h040;
  localparam logic [11:0] FREQ        = 12'h044;
  localparam logic [11:0] STEER       = 12'h048;
  localparam logic [11:0] FLAGS       = 12'h04C;
  localparam logic [11:0] TONE1_AMP   = 12'h050;
  localparam logic [11:0] TONE2_AMP   = 12'h054;
  localparam logic [11:0] TONE1_OMEGA = 12'h058;
  localparam logic [11:0] TONE2_OMEGA = 12'h05C;
  localparam logic [11:0] PHASE       = 12'h060;

  // CLOCKS
  logic dsp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic ref_clk = 1'b0;
  int   dsp_phase;
  int   apb_phase;
  int   ref_phase;

  initial begin
    dsp_phase = $urandom_range(DSP_PERIOD - 1);
    apb_phase = $urandom_range(APB_PERIOD - 1);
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
    #(1 + apb_phase);
    forever begin
      #(APB_PERIOD / 2) apb_clk = 1'b1;
      #(APB_PERIOD / 2) apb_clk = 1'b0;
    end
  end

  initial begin
    #(1 + ref_phase);
    forever begin
      #(REF_PERIOD / 2) ref_clk = 1'b1;
      #(REF_PERIOD / 2) ref_clk = 1'b0;
    end
  end

  // RESETS
  logic dsp_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic ref_rst_n = 1'b0;
  logic dsp_reset;
  logic apb_reset;
  logic ref_reset;

  vtr_reset_sync u_dsp_reset_sync (
    .clk(dsp_clk),
    .rst_n(dsp_rst_n),
    .test_mode(1'b0),
    .rst(dsp_reset)
  );

  vtr_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(1'b0),
    .rst(apb_reset)
  );

  vtr_reset_sync u_ref_reset_sync (
    .clk(ref_clk),
    .rst_n(ref_rst_n),
    .test_mode(1'b0),
    .rst(ref_reset)
  );

  // DEVICE UNDER TEST
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = 12'd0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        datapath_reset;
  logic        loop_enable;
  logic        ff_enable;
  logic        freq_track;
  logic        steer_enable;
  logic [8:0]  depth;
  logic [3:0]  kp;
  logic [4:0]  ki;
  logic [4:0]  skp;
  logic [4:0]  ski;
  logic [23:0] delay_init;
  logic [23:0] tone1_freq;
  logic [23:0] tone2_freq;
  logic [2:0]  ga;
  logic [3:0]  fs;
  logic [1:0]  tone_freq_load;
  int unsigned dsp_cycle = 0;

  always @(posedge dsp_clk) begin
    dsp_cycle <= dsp_cycle + 1;
  end

  vtr_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .datapath_reset(datapath_reset),
    .loop_enable(loop_enable),
    .ff_enable(ff_enable),
    .freq_track(freq_track),
    .steer_enable(steer_enable),
    .depth(depth),
    .kp(kp),
    .ki(ki),
    .skp(skp),
    .ski(ski),
    .delay_init(delay_init),
    .tone1_freq(tone1_freq),
    .tone2_freq(tone2_freq),
    .ga(ga),
    .fs(fs),
    .tone_freq_load(tone_freq_load),
    .status_delay(dsp_cycle[23:0]),
    .status_freq(dsp_cycle[23:0] ^ 24'h5A5A5A),
    .status_steer(dsp_cycle[19:0] + 20'd3),
    .status_delay_limit(dsp_cycle[3]),
    .status_amp1({~dsp_cycle[15:0], dsp_cycle[15:0]}),
    .status_amp2({dsp_cycle[15:0], ~dsp_cycle[15:0]}),
    .status_omega1(dsp_cycle[23:0] + 24'd100),
    .status_omega2(dsp_cycle[23:0] - 24'd100),
    .status_phase(dsp_cycle[15:0] ^ 16'hC3C3)
  );

  logic [19:0] source_word = 20'd0;
  logic        source_valid = 1'b0;
  logic [19:0] steer_word;
  logic        steer_req;
  logic        steer_ack = 1'b0;

  vtr_steer_sync u_steer_sync (
    .dsp_clk(dsp_clk),
    .dsp_reset(datapath_reset),
    .word(source_word),
    .word_valid(source_valid),
    .ref_clk(ref_clk),
    .ref_reset(ref_reset),
    .steer_ack(steer_ack),
    .steer_word(steer_word),
    .steer_req(steer_req)
  );

  // BOOKKEEPING
  int failures = 0;
  int checks = 0;
  int tests_passed = 0;
  int tests_failed = 0;
  int test_failures_start;
  string test_name;

  bit judging = 1'b0;

  task automatic fail(input string message);
    failures++;
    $display("ERROR %0t ps [%s] %s", $time, test_name, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      fail(message);
    end
  endtask

  task automatic begin_test(input string name);
    test_name = name;
    test_failures_start = failures;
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

  // REGISTER MODEL
  logic [31:0] expected_config [1:8];

  function automatic logic [31:0] config_mask(input logic [11:0] address);
    case (address)
      CTRL:       return 32'h0000_000F;
      DEPTH:      return 32'h0000_01FF;
      LOOP_GAIN:  return 32'h0000_1F0F;
      STEER_GAIN: return 32'h0000_1F1F;
      DELAY_INIT: return 32'h00FF_FFFF;
      TONE1_FREQ: return 32'h00FF_FFFF;
      TONE2_FREQ: return 32'h00FF_FFFF;
      EST_GAIN:   return 32'h0000_0F07;
      default:    return 32'h0000_0000;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input int register);
    case (register)
      1:       return 32'h0;
      2:       return 32'd300;
      3:       return {19'd0, 5'd16, 4'd0, 4'd8};
      4:       return {19'd0, 5'd12, 3'd0, 5'd8};
      5:       return 32'h0060_0000;
      6:       return 32'h0;
      7:       return 32'h0;
      8:       return {20'd0, 4'd4, 5'd0, 3'd1};
      default: return 32'h0;
    endcase
  endfunction

  task automatic reset_config_model();
    for (int register = 1; register <= 8; register++) begin
      expected_config[register] = reset_value(register);
    end
  endtask

  // Shadows and bank registers in the layout of the register map
  function automatic logic [31:0] shadow_register(input int register);
    case (register)
      1:       return {28'd0, steer_enable, freq_track, ff_enable, loop_enable};
      2:       return {23'd0, depth};
      3:       return {19'd0, ki, 4'd0, kp};
      4:       return {19'd0, ski, 3'd0, skp};
      5:       return {8'd0, delay_init};
      6:       return {8'd0, tone1_freq};
      7:       return {8'd0, tone2_freq};
      8:       return {20'd0, fs, 5'd0, ga};
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] bank_register(input int register);
    case (register)
      1:       return {28'd0, u_apb_regs.ctrl_value};
      2:       return {23'd0, u_apb_regs.depth_value};
      3:       return {19'd0, u_apb_regs.ki_value, 4'd0, u_apb_regs.kp_value};
      4:       return {19'd0, u_apb_regs.ski_value, 3'd0, u_apb_regs.skp_value};
      5:       return {8'd0, u_apb_regs.delay_init_value};
      6:       return {8'd0, u_apb_regs.tone1_freq_value};
      7:       return {8'd0, u_apb_regs.tone2_freq_value};
      8:       return {20'd0, u_apb_regs.fs_value, 5'd0, u_apb_regs.ga_value};
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit shadows_match();
    for (int register = 1; register <= 8; register++) begin
      if (shadow_register(register) != expected_config[register]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic logic [31:0] status_value(input logic [11:0] address, input int unsigned cycle);
    case (address)
      DELAY:       return {8'd0, cycle[23:0]};
      FREQ:        return {8'd0, cycle[23:0] ^ 24'h5A5A5A};
      STEER:       return {12'd0, cycle[19:0] + 20'd3};
      FLAGS:       return {31'd0, cycle[3]};
      TONE1_AMP:   return {~cycle[15:0], cycle[15:0]};
      TONE2_AMP:   return {cycle[15:0], ~cycle[15:0]};
      TONE1_OMEGA: return {8'd0, cycle[23:0] + 24'd100};
      TONE2_OMEGA: return {8'd0, cycle[23:0] - 24'd100};
      PHASE:       return {16'd0, cycle[15:0] ^ 16'hC3C3};
      default:     return 32'hDEAD_BEEF;
    endcase
  endfunction

  // MONITORS
  int config_loads = 0;
  int tone_strobes [2];
  logic apb_reset_seen = 1'b0;
  logic ref_reset_seen = 1'b0;

  initial begin
    tone_strobes[0] = 0;
    tone_strobes[1] = 0;
  end

  always @(posedge dsp_clk) begin
    if (u_apb_regs.config_load) begin
      config_loads++;
    end
    for (int tone = 0; tone < 2; tone++) begin
      if (tone_freq_load[tone]) begin
        tone_strobes[tone]++;
      end
    end
  end

  // A register output is judged in the cycles that follow a reset edge.
  always @(posedge apb_clk) begin
    if (judging && apb_reset_seen && apb_pready) begin
      fail("apb_pready high during the APB reset");
    end
    apb_reset_seen <= apb_reset;
  end

  // first edge of the latest run of APB reset edges
  time apb_hold_at = 0;

  always @(posedge apb_clk) begin
    if (apb_reset && !apb_reset_seen) begin
      apb_hold_at = $time;
    end
  end

  always @(posedge ref_clk) begin
    if (judging && ref_reset_seen && steer_req) begin
      fail("steer_req high during the ref reset");
    end
    ref_reset_seen <= ref_reset;
  end

  // HELD WORDS
  // A receiver may only load a word that has not changed since the last
  // change of the request level it answers. Changes are stamped 1 ps after
  // the sender's edge, once its registers have settled.
  logic [112:0] config_word;
  logic [197:0] snapshot_word;
  logic [112:0] config_word_seen;
  logic [197:0] snapshot_word_seen;
  logic [19:0]  steering_word_seen;
  logic         config_request_seen;
  logic         status_acknowledge_seen;
  logic         steering_request_seen;
  time          config_word_at = 0;
  time          config_request_at = 0;
  time          snapshot_word_at = 0;
  time          status_acknowledge_at = 0;
  time          steering_word_at = 0;
  time          steering_request_at = 0;

  assign config_word = {u_apb_regs.ctrl_value, u_apb_regs.depth_value, u_apb_regs.kp_value,
                        u_apb_regs.ki_value, u_apb_regs.skp_value, u_apb_regs.ski_value,
                        u_apb_regs.delay_init_value, u_apb_regs.tone1_freq_value,
                        u_apb_regs.tone2_freq_value, u_apb_regs.ga_value, u_apb_regs.fs_value,
                        u_apb_regs.tone_load_value};
  assign snapshot_word = {u_apb_regs.snapshot_valid, u_apb_regs.snapshot_delay, u_apb_regs.snapshot_freq,
                          u_apb_regs.snapshot_steer, u_apb_regs.snapshot_delay_limit,
                          u_apb_regs.snapshot_amp1, u_apb_regs.snapshot_amp2,
                          u_apb_regs.snapshot_omega1, u_apb_regs.snapshot_omega2,
                          u_apb_regs.snapshot_phase};

  always @(posedge apb_clk) begin
    #1;
    if (config_word != config_word_seen) begin
      config_word_at = $time;
    end
    if (u_apb_regs.config_request != config_request_seen) begin
      config_request_at = $time;
    end
    config_word_seen = config_word;
    config_request_seen = u_apb_regs.config_request;
  end

  always @(posedge dsp_clk) begin
    #1;
    if (snapshot_word != snapshot_word_seen) begin
      snapshot_word_at = $time;
    end
    if (u_apb_regs.status_acknowledge != status_acknowledge_seen) begin
      status_acknowledge_at = $time;
    end
    if (u_steer_sync.held_word != steering_word_seen) begin
      steering_word_at = $time;
    end
    if (u_steer_sync.send_request != steering_request_seen) begin
      steering_request_at = $time;
    end
    snapshot_word_seen = snapshot_word;
    status_acknowledge_seen = u_apb_regs.status_acknowledge;
    steering_word_seen = u_steer_sync.held_word;
    steering_request_seen = u_steer_sync.send_request;
  end

  // The start state changes the words and levels away from any edge, which
  // the stamps above cannot see, so a power-up takes them afresh once the
  // deposited values have settled.
  task automatic restamp();
    config_word_seen = config_word;
    config_request_seen = u_apb_regs.config_request;
    snapshot_word_seen = snapshot_word;
    status_acknowledge_seen = u_apb_regs.status_acknowledge;
    steering_word_seen = u_steer_sync.held_word;
    steering_request_seen = u_steer_sync.send_request;
    config_word_at = $time;
    config_request_at = $time;
    snapshot_word_at = $time;
    status_acknowledge_at = $time;
    steering_word_at = $time;
    steering_request_at = $time;
  endtask

  always @(posedge dsp_clk) begin
    if (judging && u_apb_regs.config_load && config_word_at > config_request_at) begin
      fail($sformatf("shadows loaded a configuration word that changed %0d ps after its request",
                     config_word_at - config_request_at));
    end
  end

  always @(posedge apb_clk) begin
    if (judging && u_apb_regs.status_done && snapshot_word_at > status_acknowledge_at) begin
      fail($sformatf("status read returned a snapshot that changed %0d ps after its acknowledge",
                     snapshot_word_at - status_acknowledge_at));
    end
  end

  always @(posedge ref_clk) begin
    if (judging && u_steer_sync.load_word && steering_word_at > steering_request_at) begin
      fail($sformatf("steer_word loaded a held word that changed %0d ps after its request",
                     steering_word_at - steering_request_at));
    end
  end

  // SHADOWS DURING AN APB RESET
  bit watching_shadows = 1'b0;
  bit shadows_changed = 1'b0;

  always @(posedge dsp_clk) begin
    if (watching_shadows && !shadows_match()) begin
      shadows_changed = 1'b1;
    end
  end

  // LAST DATAPATH RESET EDGE
  // Units take their configuration values at the last edge of the datapath
  // reset, so the shadows must then hold the bank. Counting starts once the
  // pin has been sampled low twice, because until then the start state of
  // the synchronizer can end a datapath reset that no reset began.
  int          dsp_pin_low_edges = 0;
  int          reset_edges = 0;
  int          dsp_pulses = 0;
  bit          reset_edges_armed = 1'b0;
  time         reset_edge_at = 0;
  time         edge_request_at = 0;            // request change that the ending reload answered
  logic [31:0] edge_shadows [1:8];
  logic [31:0] edge_bank [1:8];
  logic [1:0]  edge_tone_load;
  int          edge_tone_strobes;

  always @(posedge dsp_clk) begin
    dsp_pin_low_edges <= dsp_rst_n ? 0 : dsp_pin_low_edges + 1;
  end

  always @(posedge dsp_clk) begin
    if (dsp_pin_low_edges >= 2) begin
      reset_edges_armed = 1'b1;
    end
    if (datapath_reset) begin
      for (int register = 1; register <= 8; register++) begin
        edge_shadows[register] = shadow_register(register);
        edge_bank[register] = bank_register(register);
      end
      edge_tone_load = tone_freq_load;
      #1;
      if (!datapath_reset && reset_edges_armed) begin
        reset_edges++;
        reset_edge_at = $time - 1;
        edge_request_at = config_request_at;
        edge_tone_strobes = tone_strobes[0] + tone_strobes[1];
        for (int register = 1; register <= 8; register++) begin
          check(edge_shadows[register] == edge_bank[register],
                $sformatf("at the last datapath reset edge the shadows of %03h hold %08h and the bank %08h",
                          register * 4, edge_shadows[register], edge_bank[register]));
        end
      end
    end
  end

  // SYNTHESIZER
  // A four-phase responder that answers after a random delay and gives no
  // acknowledge to a request that fell before it answered.
  logic [19:0] received [$];
  logic [19:0] produced [$];
  logic [19:0] locked_word;
  logic        word_locked = 1'b0;
  logic        previous_req = 1'b0;
  logic        previous_ack = 1'b0;
  logic [19:0] previous_word = 20'd0;
  int          response_wait = 0;
  int          max_response = 6;
  int          requests = 0;

  always @(posedge ref_clk) begin
    if (judging && steer_req && !previous_req) begin
      requests++;
      if (previous_ack) begin
        fail("steer_req rose while steer_ack was high");
      end
      if (steer_word != previous_word) begin
        fail("steer_word changed in the cycle in which steer_req rose");
      end
      locked_word = steer_word;
      word_locked = 1'b1;
    end
    if (judging && word_locked && steer_word != locked_word) begin
      fail($sformatf("steer_word changed during a transfer: %05h to %05h", locked_word, steer_word));
    end
    if (word_locked && !steer_req && !steer_ack) begin
      word_locked = 1'b0;
    end

    if (steer_req != steer_ack) begin
      if (response_wait == 0) begin
        response_wait = $urandom_range(max_response, 1);
      end else begin
        response_wait--;
        if (response_wait == 0) begin
          if (steer_req) begin
            received.push_back(steer_word);
          end
          steer_ack <= steer_req;
        end
      end
    end else begin
      response_wait = 0;
    end

    previous_req <= steer_req;
    previous_ack <= steer_ack;
    previous_word <= steer_word;
  end

  // STEERING SOURCE
  logic [19:0] next_word = 20'h1_0000;
  int          source_interval = 0;

  task automatic send_update();
    @(posedge dsp_clk);
    while (datapath_reset) begin
      @(posedge dsp_clk);
    end
    next_word = next_word + 20'h0_1235;
    source_word <= next_word;
    source_valid <= 1'b1;
    produced.push_back(next_word);
    @(posedge dsp_clk);
    source_valid <= 1'b0;
  endtask

  initial begin
    forever begin
      @(posedge dsp_clk);
      if (source_interval > 0) begin
        repeat (source_interval - 1) begin
          @(posedge dsp_clk);
        end
        if (!datapath_reset && source_interval > 0) begin
          send_update();
        end
      end
    end
  end

  task automatic steering_quiet(input int timeout_cycles);
    int waited;
    waited = 0;
    while (waited < timeout_cycles) begin
      @(posedge ref_clk);
      if (!steer_req && !steer_ack && !u_steer_sync.transfer_pending && !u_steer_sync.word_waiting) begin
        break;
      end
      waited++;
    end
    repeat (4) begin
      @(posedge ref_clk);
    end
    check(waited < timeout_cycles, "steering handshake did not come to rest");
  endtask

  // Brings the steering request to a level with one spaced transfer if needed.
  task automatic steering_level(input bit level);
    if (u_steer_sync.send_request != level) begin
      send_update();
      steering_quiet(400);
    end
    check(u_steer_sync.send_request == level, "the steering request did not reach the wanted level");
  endtask

  // The received words are an in-order subsequence of the produced words.
  // Across a dsp reset the last word sent may arrive once more.
  task automatic check_received(input bit expect_last, input bit allow_repeat = 1'b0);
    int position;
    bit found;
    position = 0;
    foreach (received[i]) begin
      found = allow_repeat && i > 0 && received[i] == received[i - 1];
      while (!found && position < produced.size()) begin
        if (produced[position] == received[i]) begin
          found = 1'b1;
          position++;
          break;
        end
        position++;
      end
      check(found, $sformatf("received word %05h is not in order among the produced words", received[i]));
    end
    if (expect_last) begin
      check(received.size() > 0 && produced.size() > 0 && received[received.size() - 1] == produced[produced.size() - 1],
            "the last produced steering word was not received");
    end
  endtask

  // APB MASTER
  int max_access_cycles = 40;

  // Starts in the cycle after the current apb_clk edge and returns at the
  // edge that ends the access; an APB reset pin drop abandons the access.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int cycles,
                            output bit abandoned);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    abandoned = 1'b0;
    read_data = 32'd0;
    error = 1'b0;
    cycles = 0;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_clk);
      cycles++;
      if (!apb_rst_n) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        break;
      end
      if (cycles >= max_access_cycles) begin
        fail($sformatf("access to %03h did not end", address));
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output bit error,
                           output int cycles);
    logic [31:0] ignored;
    bit abandoned;
    apb_access(1'b1, address, data, ignored, error, cycles, abandoned);
    if (!error && !abandoned && config_mask(address) != 0) begin
      expected_config[address[5:2]] = data & config_mask(address);
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit error,
                          output int cycles);
    bit abandoned;
    apb_access(1'b0, address, 32'd0, data, error, cycles, abandoned);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    bit error;
    int cycles;
    @(posedge apb_clk);
    apb_write(address, data, error, cycles);
    check(!error, $sformatf("write of %03h ended with pslverr", address));
  endtask

  // RESET PULSES
  // Each pulse holds its pin low for the minimum length, starting between edges.
  task automatic pulse_dsp_reset(input int cycles);
    #($urandom_range(DSP_PERIOD - 2, 1));
    dsp_rst_n = 1'b0;
    dsp_pulses++;
    #(cycles * DSP_PERIOD);
    dsp_rst_n = 1'b1;
  endtask

  time apb_released_at;

  task automatic pulse_apb_reset(input int cycles);
    #($urandom_range(APB_PERIOD - 2, 1));
    apb_rst_n = 1'b0;
    #(cycles * APB_PERIOD);
    apb_rst_n = 1'b1;
    apb_released_at = $time;
  endtask

  task automatic pulse_ref_reset(input int cycles);
    #($urandom_range(REF_PERIOD - 2, 1));
    ref_rst_n = 1'b0;
    #(cycles * REF_PERIOD);
    ref_rst_n = 1'b1;
  endtask

  // The dsp reset ends at the first reload after the release, and the
  // reload must come within five apb_clk cycles of the release.
  time released_at;
  time ready_at;
  time longest_reload = 0;

  task automatic wait_datapath_ready(input bit timed = 1'b1);
    int waited;
    waited = 0;
    while (!dsp_rst_n || !datapath_reset) begin
      @(posedge dsp_clk);
      waited++;
      if (waited > 2000) begin
        break;
      end
    end
    released_at = $time;
    while (datapath_reset && waited < 4000) begin
      @(posedge dsp_clk);
      waited++;
    end
    ready_at = $time;
    check(!datapath_reset, "the datapath reset did not end");
    if (timed && ready_at - released_at > longest_reload) begin
      longest_reload = ready_at - released_at;
    end
    check(!timed || ready_at - released_at <= 5 * APB_PERIOD + 3 * DSP_PERIOD,
          $sformatf("the reload took %0d ps after the dsp reset release", ready_at - released_at));
  endtask

  // The APB side sees the reload request fall a few apb_clk cycles after the load.
  task automatic wait_reload_seen();
    int waited;
    waited = 0;
    while (u_apb_regs.reload_apb && waited < 10) begin
      @(posedge apb_clk);
      waited++;
    end
    check(!u_apb_regs.reload_apb, "the APB side still sees the reload request");
  endtask

  task automatic wait_shadows(input string what);
    int waited;
    waited = 0;
    while (!shadows_match() && waited < 200) begin
      @(posedge dsp_clk);
      waited++;
    end
    check(shadows_match(), $sformatf("shadows differ from the APB registers %s", what));
  endtask

  task automatic read_all_config(input string what);
    logic [31:0] data;
    bit error;
    int cycles;
    for (int register = 1; register <= 8; register++) begin
      @(posedge apb_clk);
      apb_read(12'(register * 4), data, error, cycles);
      check(!error && data == expected_config[register],
            $sformatf("%s: register %03h reads %08h, expected %08h", what, register * 4, data,
                      expected_config[register]));
      check(cycles == 1, $sformatf("configuration read ended in access cycle %0d", cycles));
    end
  endtask

  task automatic status_read_check(input logic [11:0] address, output int cycles);
    logic [31:0] data;
    bit error;
    int unsigned first;
    int unsigned last;
    bit found;
    @(posedge apb_clk);
    first = dsp_cycle;
    apb_read(address, data, error, cycles);
    last = dsp_cycle;
    found = 1'b0;
    for (int unsigned cycle = first; cycle <= last; cycle++) begin
      if (status_value(address, cycle) == data) begin
        found = 1'b1;
      end
    end
    check(!error, $sformatf("status read of %03h ended with pslverr", address));
    check(found, $sformatf("status read of %03h returned %08h, taken outside the access", address, data));
  endtask

  // START STATE
  // Every flop of the crossings and the reset synchronizers takes a random
  // value, or all ones, as at power-up. The bank clock-gate latch is left
  // alone, because a deposit while apb_clk is high would clock the bank. So
  // is the reload flag: the edge that next changes the request also sets it,
  // so its start value never reaches the dsp side.
  function automatic logic [31:0] start_value(input bit ones);
    return ones ? 32'hFFFF_FFFF : $urandom;
  endfunction

  task automatic scramble(input bit ones);
    u_dsp_reset_sync.first_stage = 1'(start_value(ones));
    u_dsp_reset_sync.second_stage = 1'(start_value(ones));
    u_apb_reset_sync.first_stage = 1'(start_value(ones));
    u_apb_reset_sync.second_stage = 1'(start_value(ones));
    u_ref_reset_sync.first_stage = 1'(start_value(ones));
    u_ref_reset_sync.second_stage = 1'(start_value(ones));

    // APB side
    u_apb_regs.state = type(u_apb_regs.state)'(3'(start_value(ones)));
    u_apb_regs.reset_ended = 1'(start_value(ones));
    u_apb_regs.boot = 1'(start_value(ones));
    u_apb_regs.config_request = 1'(start_value(ones));
    u_apb_regs.status_request = 1'(start_value(ones));
    u_apb_regs.tone_load_value = 2'(start_value(ones));
    u_apb_regs.ctrl_value = 4'(start_value(ones));
    u_apb_regs.depth_value = 9'(start_value(ones));
    u_apb_regs.kp_value = 4'(start_value(ones));
    u_apb_regs.ki_value = 5'(start_value(ones));
    u_apb_regs.skp_value = 5'(start_value(ones));
    u_apb_regs.ski_value = 5'(start_value(ones));
    u_apb_regs.delay_init_value = 24'(start_value(ones));
    u_apb_regs.tone1_freq_value = 24'(start_value(ones));
    u_apb_regs.tone2_freq_value = 24'(start_value(ones));
    u_apb_regs.ga_value = 3'(start_value(ones));
    u_apb_regs.fs_value = 4'(start_value(ones));
    u_apb_regs.apb_pready = 1'(start_value(ones));
    u_apb_regs.apb_pslverr = 1'(start_value(ones));
    u_apb_regs.apb_prdata = start_value(ones);
    u_apb_regs.u_config_acknowledge_sync.first_stage = 1'(start_value(ones));
    u_apb_regs.u_config_acknowledge_sync.q = 1'(start_value(ones));
    u_apb_regs.u_reload_sync.first_stage = 1'(start_value(ones));
    u_apb_regs.u_reload_sync.q = 1'(start_value(ones));
    u_apb_regs.u_status_acknowledge_sync.first_stage = 1'(start_value(ones));
    u_apb_regs.u_status_acknowledge_sync.q = 1'(start_value(ones));

    // dsp side
    u_apb_regs.u_config_request_sync.first_stage = 1'(start_value(ones));
    u_apb_regs.u_config_request_sync.q = 1'(start_value(ones));
    u_apb_regs.u_status_request_sync.first_stage = 1'(start_value(ones));
    u_apb_regs.u_status_request_sync.q = 1'(start_value(ones));
    u_apb_regs.config_acknowledge = 1'(start_value(ones));
    u_apb_regs.loop_enable = 1'(start_value(ones));
    u_apb_regs.ff_enable = 1'(start_value(ones));
    u_apb_regs.freq_track = 1'(start_value(ones));
    u_apb_regs.steer_enable = 1'(start_value(ones));
    u_apb_regs.depth = 9'(start_value(ones));
    u_apb_regs.kp = 4'(start_value(ones));
    u_apb_regs.ki = 5'(start_value(ones));
    u_apb_regs.skp = 5'(start_value(ones));
    u_apb_regs.ski = 5'(start_value(ones));
    u_apb_regs.delay_init = 24'(start_value(ones));
    u_apb_regs.tone1_freq = 24'(start_value(ones));
    u_apb_regs.tone2_freq = 24'(start_value(ones));
    u_apb_regs.ga = 3'(start_value(ones));
    u_apb_regs.fs = 4'(start_value(ones));
    u_apb_regs.tone_freq_load = 2'(start_value(ones));
    u_apb_regs.reload_request = 1'(start_value(ones));
    u_apb_regs.reload_hold = 1'(start_value(ones));
    u_apb_regs.status_acknowledge = 1'(start_value(ones));
    u_apb_regs.snapshot_valid = 1'(start_value(ones));
    u_apb_regs.snapshot_delay = 24'(start_value(ones));
    u_apb_regs.snapshot_freq = 24'(start_value(ones));
    u_apb_regs.snapshot_steer = 20'(start_value(ones));
    u_apb_regs.snapshot_delay_limit = 1'(start_value(ones));
    u_apb_regs.snapshot_amp1 = start_value(ones);
    u_apb_regs.snapshot_amp2 = start_value(ones);
    u_apb_regs.snapshot_omega1 = 24'(start_value(ones));
    u_apb_regs.snapshot_omega2 = 24'(start_value(ones));
    u_apb_regs.snapshot_phase = 16'(start_value(ones));

    // steering
    u_steer_sync.u_acknowledge_sync.first_stage = 1'(start_value(ones));
    u_steer_sync.u_acknowledge_sync.q = 1'(start_value(ones));
    u_steer_sync.held_word = 20'(start_value(ones));
    u_steer_sync.send_request = 1'(start_value(ones));
    u_steer_sync.word_waiting = 1'(start_value(ones));
    u_steer_sync.u_request_sync.first_stage = 1'(start_value(ones));
    u_steer_sync.u_request_sync.q = 1'(start_value(ones));
    u_steer_sync.ack_sampled = 1'(start_value(ones));
    u_steer_sync.state = type(u_steer_sync.state)'(2'(start_value(ones)));
    u_steer_sync.steer_req = 1'(start_value(ones));
    u_steer_sync.ref_acknowledge = 1'(start_value(ones));
    u_steer_sync.steer_word = 20'(start_value(ones));
  endtask

  function automatic bit rising_edge_at(input time moment, input time period, input time phase);
    return moment >= 1 + phase + period / 2 && (moment - 1 - phase - period / 2) % period == 0;
  endfunction

  function automatic bit any_edge_at(input time moment);
    return rising_edge_at(moment, DSP_PERIOD, dsp_phase) || rising_edge_at(moment, APB_PERIOD, apb_phase)
      || rising_edge_at(moment, REF_PERIOD, ref_phase);
  endfunction

  // POWER-UP SEQUENCE
  // The three pins fall at most a stagger apart and each is released after
  // its own length. A pin never moves at an edge of its own clock, so that a
  // pulse of four periods is sampled low exactly four times.
  int power_ups = 0;
  int early_ends = 0;                            // dsp resets ended before the APB reset took hold

  task automatic power_up(input string what, input int dsp_length, input int apb_length, input int ref_length,
                          input int stagger);
    int          edges_before;
    bit          ended;
    time         dsp_release;
    time         apb_release;
    time         last_release;
    logic [31:0] data;
    bit          error;
    int          cycles;
    edges_before = reset_edges;
    power_ups++;
    fork
      begin
        #1;
        restamp();
      end
      begin
        #($urandom_range(stagger));
        if (rising_edge_at($time, DSP_PERIOD, dsp_phase)) begin
          #1;
        end
        dsp_rst_n = 1'b0;
        dsp_pulses++;
        #(dsp_length);
        if (rising_edge_at($time, DSP_PERIOD, dsp_phase)) begin
          #1;
        end
        dsp_rst_n = 1'b1;
        dsp_release = $time;
      end
      begin
        #($urandom_range(stagger));
        if (rising_edge_at($time, APB_PERIOD, apb_phase)) begin
          #1;
        end
        apb_rst_n = 1'b0;
        #(apb_length);
        if (rising_edge_at($time, APB_PERIOD, apb_phase)) begin
          #1;
        end
        apb_rst_n = 1'b1;
        apb_release = $time;
        apb_released_at = $time;
      end
      begin
        #($urandom_range(stagger));
        if (rising_edge_at($time, REF_PERIOD, ref_phase)) begin
          #1;
        end
        ref_rst_n = 1'b0;
        #(ref_length);
        if (rising_edge_at($time, REF_PERIOD, ref_phase)) begin
          #1;
        end
        ref_rst_n = 1'b1;
      end
      // judge from the third edge of each clock after its pin fell, when no
      // synchronizer stage holds a start value any more
      begin
        fork
          begin
            wait (!dsp_rst_n);
            repeat (3) @(posedge dsp_clk);
          end
          begin
            wait (!apb_rst_n);
            repeat (3) @(posedge apb_clk);
          end
          begin
            wait (!ref_rst_n);
            repeat (3) @(posedge ref_clk);
          end
        join
        #1;
        judging = 1'b1;
      end
    join

    // end of the datapath reset
    // The datapath reset must end once, in time, with the reset values in
    // every shadow. A transfer that the APB domain started before its own
    // reset took hold carries the start state and may end it with that
    // instead, and only the transfer at the end of the APB reset must then
    // bring the reset values.
    last_release = dsp_release > apb_release ? dsp_release : apb_release;
    while (reset_edges == edges_before && $time - last_release <= 5 * APB_PERIOD + 3 * DSP_PERIOD) begin
      @(posedge dsp_clk);
    end
    @(posedge apb_clk iff !apb_reset);
    ended = reset_edges != edges_before;
    if (!ended) begin
      fail($sformatf("%s: the datapath reset did not end within %0d ps of the last release", what,
                     5 * APB_PERIOD + 3 * DSP_PERIOD));
    end else begin
      check(reset_edges == edges_before + 1, $sformatf("%s: the datapath reset ended %0d times", what,
                                                       reset_edges - edges_before));
    end
    if (ended && edge_request_at < apb_hold_at) begin
      early_ends++;
    end else if (ended) begin
      for (int register = 1; register <= 8; register++) begin
        check(edge_shadows[register] == reset_value(register),
              $sformatf("%s: shadows of %03h hold %08h, not %08h, at the last reset edge (%0d ps, APB pin up at %0d ps)",
                        what, register * 4, edge_shadows[register], reset_value(register), reset_edge_at,
                        apb_release));
      end
      check(edge_tone_load == 2'b00, $sformatf("%s: tone_freq_load is %02b at the last datapath reset edge", what,
                                               edge_tone_load));
    end

    // configuration and steering
    reset_config_model();
    wait_shadows(what);
    @(posedge apb_clk);
    apb_read(ID, data, error, cycles);
    check(!error && data == 32'h5654_5201, $sformatf("%s: ID reads %08h", what, data));
    check(cycles == 1, $sformatf("%s: ID read ended in access cycle %0d", what, cycles));
    read_all_config(what);
    if (ended) begin
      check(tone_strobes[0] + tone_strobes[1] == edge_tone_strobes,
            $sformatf("%s: a tone frequency strobe came after the datapath reset ended", what));
      received.delete();
      produced.delete();
      steering_quiet(400);
      send_update();
      steering_quiet(400);
      check_received(1'b1);
    end
  endtask

  // TESTS
  logic [31:0] data;
  bit          error;
  int          cycles;
  bit          abandoned;
  int          loads_before;
  int          strobes_before [2];
  int          shortest;
  int          longest;
  logic [11:0] bad_address [8];

  initial begin
    reset_config_model();
    if ($test$plusargs("quick")) begin
      max_response = 3;
    end

    // POWER UP
    // Every pin is low from the start for exactly its minimum length, and the
    // flops hold the start state of the seed.
    begin_test("power_up");
    power_up("at power-up", RESET_CYCLES * DSP_PERIOD, RESET_CYCLES * APB_PERIOD, RESET_CYCLES * REF_PERIOD, 0);
    end_test();

    // ACCESS TIMING
    begin_test("access_timing");
    shortest = 99;
    longest = 0;
    for (int repetition = 0; repetition < 8; repetition++) begin
      @(posedge apb_clk);
      loads_before = config_loads;
      apb_write(DEPTH, 32'(100 + repetition), error, cycles);
      check(!error, "DEPTH write ended with pslverr");
      check(depth == 9'(100 + repetition), "the shadow does not hold the written value when the write ends");
      check(config_loads == loads_before + 1, "a write made other than one load");
      shortest = cycles < shortest ? cycles : shortest;
      longest = cycles > longest ? cycles : longest;
    end
    $display("  configuration write: %0d to %0d access cycles", shortest, longest);
    check(shortest >= 3 && longest <= 5, "configuration write outside 3 to 5 access cycles");
    shortest = 99;
    longest = 0;
    for (logic [11:0] address = DELAY; address <= PHASE; address += 4) begin
      status_read_check(address, cycles);
      shortest = cycles < shortest ? cycles : shortest;
      longest = cycles > longest ? cycles : longest;
    end
    $display("  status read: %0d to %0d access cycles", shortest, longest);
    check(shortest >= 3 && longest <= 5, "status read outside 3 to 5 access cycles");
    // back to back, with no idle cycle between the accesses
    @(posedge apb_clk);
    apb_read(CTRL, data, error, cycles);
    apb_read(DEPTH, data, error, cycles);
    check(!error && data == expected_config[2], "back-to-back read returned the wrong value");
    apb_write(CTRL, 32'h5, error, cycles);
    apb_write(CTRL, 32'hA, error, cycles);
    check(!error && {steer_enable, freq_track, ff_enable, loop_enable} == 4'hA, "back-to-back write lost");
    end_test();

    // ERRORS
    begin_test("slave_errors");
    bad_address[0] = 12'h024;
    bad_address[1] = 12'h03C;
    bad_address[2] = 12'h064;
    bad_address[3] = 12'h100;
    bad_address[4] = 12'h800;
    bad_address[5] = 12'hFFC;
    bad_address[6] = 12'h030;
    bad_address[7] = 12'h0FC;
    foreach (bad_address[i]) begin
      loads_before = config_loads;
      @(posedge apb_clk);
      apb_read(bad_address[i], data, error, cycles);
      check(error && data == 0 && cycles == 1, $sformatf("read of unlisted %03h: pslverr %0b data %08h cycles %0d", bad_address[i], error, data, cycles));
      @(posedge apb_clk);
      apb_write(bad_address[i], 32'hFFFF_FFFF, error, cycles);
      check(error && cycles == 1, $sformatf("write of unlisted %03h: pslverr %0b cycles %0d", bad_address[i], error, cycles));
      check(config_loads == loads_before, "an unlisted access started a transfer");
    end
    for (logic [11:0] address = DELAY; address <= PHASE; address += 4) begin
      loads_before = config_loads;
      @(posedge apb_clk);
      apb_write(address, 32'h1234_5678, error, cycles);
      check(error && cycles == 1, $sformatf("write of status %03h: pslverr %0b cycles %0d", address, error, cycles));
      check(config_loads == loads_before, "a write of a status register started a transfer");
    end
    @(posedge apb_clk);
    apb_write(ID, 32'h0, error, cycles);
    check(error && cycles == 1, "write of ID did not end with pslverr");
    @(posedge apb_clk);
    apb_read(ID | 12'h003, data, error, cycles);
    check(!error && data == 32'h5654_5201, "address bits [1:0] are not ignored");
    read_all_config("after refused writes");
    check(shadows_match(), "a refused write changed a shadow");
    end_test();

    // RESERVED BITS
    begin_test("reserved_bits");
    for (int register = 1; register <= 8; register++) begin
      write_ok(12'(register * 4), 32'hFFFF_FFFF);
    end
    read_all_config("all ones written");
    check(shadows_match(), "shadows differ after writes of all ones");
    for (int register = 1; register <= 8; register++) begin
      write_ok(12'(register * 4), 32'h0);
    end
    read_all_config("zeros written");
    check(shadows_match(), "shadows differ after writes of zero");
    end_test();

    // TONE FREQUENCY LOADS
    begin_test("tone_loads");
    for (int repetition = 0; repetition < 2; repetition++) begin
      strobes_before[0] = tone_strobes[0];
      strobes_before[1] = tone_strobes[1];
      write_ok(TONE1_FREQ, 32'h0012_3456);
      @(posedge dsp_clk);
      check(tone_strobes[0] == strobes_before[0] + 1 && tone_strobes[1] == strobes_before[1],
            "a TONE1_FREQ write gave other than one tone 1 strobe");
      write_ok(TONE2_FREQ, 32'h0065_4321);
      @(posedge dsp_clk);
      check(tone_strobes[1] == strobes_before[1] + 1 && tone_strobes[0] == strobes_before[0] + 1,
            "a TONE2_FREQ write gave other than one tone 2 strobe");
      write_ok(DEPTH, 32'd310);
      write_ok(EST_GAIN, 32'h0000_0302);
      @(posedge dsp_clk);
      check(tone_strobes[0] == strobes_before[0] + 1 && tone_strobes[1] == strobes_before[1] + 1,
            "a write of another register gave a tone strobe");
    end
    // the strobe comes with the loaded word
    fork
      write_ok(TONE1_FREQ, 32'h00AB_CDEF);
      begin
        @(posedge dsp_clk iff tone_freq_load[0]);
        check(tone1_freq == 24'hAB_CDEF, "tone 1 strobe came before its shadow loaded");
      end
    join
    end_test();

    // RELOAD AFTER A DSP RESET
    begin_test("reload_counts");
    for (int writes = 1; writes <= 4; writes++) begin
      for (int write = 0; write < writes; write++) begin
        if (write % 2 == 0) begin
          write_ok(DEPTH, 32'(400 + 10 * writes + write));
        end else begin
          write_ok(DELAY_INIT, 32'(24'h400000 + 24'(write)));
        end
      end
      $display("  %0d writes, request level %0b", writes, u_apb_regs.config_request);
      // the address bus is left on a tone register, which a reload must ignore
      @(posedge apb_clk);
      apb_read(TONE2_FREQ, data, error, cycles);
      strobes_before[0] = tone_strobes[0];
      strobes_before[1] = tone_strobes[1];
      pulse_dsp_reset(RESET_CYCLES);
      wait_datapath_ready();
      check(shadows_match(), $sformatf("shadows not reloaded after %0d write pairs", writes));
      check(tone_strobes[0] == strobes_before[0] && tone_strobes[1] == strobes_before[1],
            "the reload gave a tone strobe");
      wait_reload_seen();
      status_read_check(DELAY, cycles);
    end
    // a status read fails at once while the dsp domain is in reset
    fork
      pulse_dsp_reset(100);
      begin
        #(4 * APB_PERIOD);
        @(posedge apb_clk);
        apb_read(DELAY, data, error, cycles);
        check(error && data == 0 && cycles == 1,
              $sformatf("status read in a dsp reset: pslverr %0b data %08h cycles %0d", error, data, cycles));
      end
    join
    // and fails or returns a snapshot between the release and the reload
    @(posedge apb_clk);
    apb_read(DELAY, data, error, cycles);
    check((error && data == 0) || (!error && cycles <= 5),
          $sformatf("status read before the reload: pslverr %0b data %08h cycles %0d", error, data, cycles));
    wait_datapath_ready(1'b0);
    // a write during the dsp reset reaches the shadows by the reload
    fork
      pulse_dsp_reset(40);
      begin
        #(5 * DSP_PERIOD);
        write_ok(DEPTH, 32'd123);
      end
    join
    wait_datapath_ready();
    check(shadows_match(), "a write during the dsp reset did not reach the shadows");
    $display("  longest reload after a release: %0d ps", longest_reload);
    end_test();

    // DSP RESET DURING A CONFIGURATION WRITE
    begin_test("dsp_reset_in_write");
    for (int offset = 0; offset < 48; offset++) begin
      @(posedge apb_clk);
      fork
        apb_write(DEPTH, 32'(200 + offset), error, cycles);
        begin
          #(offset * DSP_PERIOD);
          pulse_dsp_reset(RESET_CYCLES);
        end
      join
      check(!error, "write ended with pslverr across a dsp reset");
      wait_datapath_ready();
      check(shadows_match(), $sformatf("shadows wrong after a dsp reset at %0d dsp cycles into a write", offset));
    end
    end_test();

    // APB RESET DURING A CONFIGURATION WRITE
    // The interrupted write starts from either request level and carries a
    // tone flag, which must reach the dsp side at most once.
    begin_test("apb_reset_in_write");
    for (int level = 0; level < 2; level++) begin
      for (int offset = 0; offset < 28; offset++) begin
        write_ok(TONE1_FREQ, 32'h0000_7777);
        if (u_apb_regs.config_request != level[0]) begin
          write_ok(DEPTH, 32'd444);
        end
        repeat (2) begin
          @(posedge dsp_clk);
        end
        strobes_before[0] = tone_strobes[0];
        strobes_before[1] = tone_strobes[1];
        @(posedge apb_clk);
        fork
          apb_access(1'b1, TONE2_FREQ, 32'(24'h45_0000 + offset), data, error, cycles, abandoned);
          begin
            #(offset * APB_PERIOD / 4);
            pulse_apb_reset(RESET_CYCLES);
          end
        join
        reset_config_model();
        @(posedge apb_clk iff !apb_reset);
        check(!datapath_reset, "an APB reset put the dsp domain in reset");
        wait_shadows($sformatf("after an APB reset %0d quarter cycles into a write from level %0d", offset, level));
        read_all_config("after an APB reset");
        check(tone_strobes[0] == strobes_before[0], "an APB reset repeated the tone 1 load");
        check(tone_strobes[1] - strobes_before[1] <= 1, "an APB reset repeated the tone 2 load");
      end
    end
    end_test();

    // DSP RESET DURING A STATUS READ
    begin_test("dsp_reset_in_read");
    for (int offset = 0; offset < 48; offset++) begin
      int unsigned first;
      time reset_at;
      @(posedge apb_clk);
      first = dsp_cycle;
      fork
        apb_read(FREQ, data, error, cycles);
        begin
          #(offset * DSP_PERIOD);
          reset_at = $time;
          pulse_dsp_reset(RESET_CYCLES);
        end
      join
      if (error) begin
        check(data == 0, "a failed status read returned data");
      end else begin
        check(((data[23:0] ^ 24'h5A5A5A) - first[23:0]) <= 24'(offset + 3),
              $sformatf("status read across a dsp reset returned %08h, not taken before the reset", data));
      end
      check(cycles <= 5, $sformatf("status read across a dsp reset ended in access cycle %0d", cycles));
      wait_datapath_ready();
    end
    wait_reload_seen();
    status_read_check(FREQ, cycles);
    end_test();

    // APB RESET DURING A STATUS READ
    // Each offset is taken once from each request level.
    begin_test("apb_reset_in_read");
    for (int step = 0; step < 48; step++) begin
      if (u_apb_regs.status_request != step[0]) begin
        status_read_check(PHASE, cycles);
      end
      @(posedge apb_clk);
      fork
        apb_access(1'b0, PHASE, 32'd0, data, error, cycles, abandoned);
        begin
          #((step / 2) * APB_PERIOD / 4);
          pulse_apb_reset(RESET_CYCLES);
        end
      join
      reset_config_model();
      @(posedge apb_clk iff !apb_reset);
      status_read_check(PHASE, cycles);
      check(cycles <= 9, "the first status read after an APB reset took too long");
    end
    wait_shadows("after APB resets during reads");
    end_test();

    // FIRST CYCLE AFTER AN APB RESET
    begin_test("apb_first_cycle");
    for (bit early = 1'b0; ; early = 1'b1) begin
      write_ok(CTRL, 32'h3);
      pulse_apb_reset(RESET_CYCLES);
      reset_config_model();
      @(posedge apb_clk);
      if (!early) begin
        @(posedge apb_clk);
      end
      apb_read(CTRL, data, error, cycles);
      check(!error && data == 32'h0, $sformatf("read at the reset release returned %08h", data));
      check(cycles == 1 + int'(early), $sformatf("read at the reset release ended in access cycle %0d", cycles));
      pulse_apb_reset(RESET_CYCLES);
      @(posedge apb_clk);
      if (!early) begin
        @(posedge apb_clk);
      end
      apb_write(LOOP_GAIN, 32'h0000_0803, error, cycles);
      check(!error, "write at the reset release failed");
      wait_shadows("after a write at the APB reset release");
      read_all_config("after a write at the APB reset release");
      if (early) begin
        break;
      end
    end
    end_test();

    // WRITE MEETING A RELOAD
    begin_test("write_meets_reload");
    for (int offset = 0; offset < 40; offset++) begin
      fork
        pulse_dsp_reset(RESET_CYCLES);
        begin
          #(offset * APB_PERIOD / 8);
          write_ok(DEPTH, 32'(20 + offset));
        end
      join
      wait_datapath_ready();
      wait_shadows($sformatf("after a write %0d eighth cycles from a dsp reset", offset));
    end
    end_test();

    // STEERING
    begin_test("steering");
    received.delete();
    produced.delete();
    for (int update = 0; update < 6; update++) begin
      send_update();
      steering_quiet(400);
    end
    check(received.size() == 6, $sformatf("%0d of 6 spaced steering words received", received.size()));
    check_received(1'b1);
    // updates faster than the handshake drop the older waiting words
    source_interval = 7;
    repeat (1500) begin
      @(posedge dsp_clk);
    end
    source_interval = 0;
    steering_quiet(400);
    check_received(1'b1);
    check(received.size() < produced.size(), "no word was dropped under fast updates");
    $display("  %0d words produced, %0d received", produced.size(), received.size());
    end_test();

    // REF RESET IN EACH PHASE OF THE HANDSHAKE
    // A slow synthesizer still holds steer_ack when the reset ends, and the
    // next update is pending at once. The acknowledge keeps its level through
    // the reset, so the held word may be sent once more.
    begin_test("ref_reset_phases");
    max_response = 12;
    for (int offset = 0; offset < 64; offset++) begin
      received.delete();
      produced.delete();
      fork
        send_update();
        begin
          #(offset * REF_PERIOD / 2);
          pulse_ref_reset(RESET_CYCLES);
        end
      join
      send_update();
      steering_quiet(600);
      check(!datapath_reset, "a ref reset put the dsp domain in reset");
      check(shadows_match(), "a ref reset changed the shadows");
      send_update();
      steering_quiet(600);
      check_received(1'b1, 1'b1);
    end
    max_response = 6;
    end_test();

    // DSP RESET IN EVERY CYCLE OF A STEERING TRANSFER
    // From level 1 the reset leaves the request low, so the transfer ends
    // normally. From level 0 it lowers the request again: the ref side sends
    // the held word once, not at all, or twice when it answered before it saw
    // the reset. The loop filter sends its first word after a reset at the
    // end of the first window, which the spaced pass copies. The immediate
    // pass sends at the end of the reset, where a word that meets a cancelled
    // handshake may be lost, but must not be sent while it changes.
    begin_test("dsp_reset_in_steering");
    for (int pass = 0; pass < 4; pass++) begin
      bit level;
      bit immediate;
      int outcomes [3];
      int lost;
      level = pass[0];
      immediate = pass[1];
      outcomes = '{0, 0, 0};
      lost = 0;
      for (int offset = 0; offset < 150; offset++) begin
        int held_count;
        steering_level(level);
        received.delete();
        produced.delete();
        fork
          send_update();
          begin
            repeat (offset) begin
              @(posedge dsp_clk);
            end
            pulse_dsp_reset(RESET_CYCLES);
          end
        join
        wait_datapath_ready();
        if (immediate) begin
          send_update();
        end
        repeat (STEER_FIRST_GAP) begin
          @(posedge dsp_clk);
        end
        steering_quiet(400);
        held_count = 0;
        foreach (received[i]) begin
          if (received[i] == produced[0]) begin
            held_count++;
          end
        end
        check_received(1'b0, 1'b1);
        if (level) begin
          check(held_count == 1, $sformatf("a transfer from level 1 cut by a dsp reset %0d cycles in gave %0d words",
                                           offset, held_count));
        end else begin
          check(held_count <= 2, $sformatf("a transfer from level 0 cut by a dsp reset %0d cycles in gave %0d words",
                                           offset, held_count));
        end
        if (held_count <= 2) begin
          outcomes[held_count]++;
        end
        if (immediate && (received.size() == 0 || received[received.size() - 1] != produced[1])) begin
          lost++;
        end
        if (!immediate) begin
          check(received.size() == held_count, "a word other than the held one was sent across a dsp reset");
        end
        send_update();
        steering_quiet(400);
        check_received(1'b1, 1'b1);
      end
      $display("  %s from level %0d: %0d cancelled, %0d sent once, %0d sent twice, %0d next words lost",
               immediate ? "immediate" : "spaced", level, outcomes[0], outcomes[1], outcomes[2], lost);
      check(immediate || lost == 0, "a spaced word was lost");
    end
    end_test();

    // DSP RESET AFTER ODD AND EVEN STEERING COUNTS
    // At level 1 the reset lowers the request, so the last word is sent again.
    begin_test("dsp_reset_steering_counts");
    for (int transfers = 1; transfers <= 4; transfers++) begin
      int received_before;
      logic [19:0] last_word;
      steering_level(1'b0);
      for (int transfer = 0; transfer < transfers; transfer++) begin
        send_update();
        steering_quiet(400);
      end
      received_before = received.size();
      last_word = received[received.size() - 1];
      pulse_dsp_reset(RESET_CYCLES);
      wait_datapath_ready();
      repeat (STEER_FIRST_GAP) begin
        @(posedge dsp_clk);
      end
      steering_quiet(400);
      check(received.size() == received_before + transfers % 2,
            $sformatf("a dsp reset after %0d steering transfers sent %0d words", transfers, received.size() - received_before));
      check(received[received.size() - 1] == last_word, "a dsp reset sent other than the last word");
      check(u_steer_sync.send_request == 1'b0 && !u_steer_sync.transfer_pending, "the steering request is not at rest at level 0");
    end
    end_test();

    // ALL RESETS TOGETHER
    // The held word may be sent once more across the resets.
    begin_test("resets_together");
    for (int offset = 0; offset < 12; offset++) begin
      received.delete();
      produced.delete();
      write_ok(DEPTH, 32'd77);
      fork
        send_update();
        begin
          @(posedge apb_clk);
          apb_access(1'b1, CTRL, 32'hF, data, error, cycles, abandoned);
        end
        begin
          #(offset * 2 * DSP_PERIOD + 1000);
          fork
            pulse_dsp_reset(RESET_CYCLES);
            pulse_apb_reset(RESET_CYCLES);
            pulse_ref_reset(RESET_CYCLES);
          join
        end
      join
      reset_config_model();
      @(posedge apb_clk iff !apb_reset);
      while (datapath_reset && $time - apb_released_at <= 5 * APB_PERIOD + 3 * DSP_PERIOD) begin
        @(posedge dsp_clk);
      end
      check(!datapath_reset, "the reload after all resets was late");
      wait_shadows("after all resets");
      read_all_config("after all resets");
      steering_quiet(400);
      send_update();
      steering_quiet(400);
      check_received(1'b1, 1'b1);
    end
    end_test();

    // RESET WITH THE BANK GATE CLOSED
    // One reset meets each request level. The last write leaves a tone flag
    // in the held word, which the reset must not send again, and the shadows
    // keep the written values until the reset ends.
    begin_test("gate_reset");
    for (int level = 0; level < 2; level++) begin
      if (u_apb_regs.config_request != level[0]) begin
        write_ok(CTRL, 32'h7);
      end
      write_ok(CTRL, 32'hF);
      write_ok(DEPTH, 32'd511);
      write_ok(LOOP_GAIN, 32'h0000_0101);
      write_ok(STEER_GAIN, 32'h0000_0202);
      write_ok(DELAY_INIT, 32'h0012_3456);
      write_ok(TONE2_FREQ, 32'h0000_2222);
      write_ok(EST_GAIN, 32'h0000_0F07);
      write_ok(TONE1_FREQ, 32'h0000_1111);
      repeat (4) begin
        @(posedge apb_clk);
      end
      check(!u_apb_regs.bank_enable, "the bank gate is open while idle");
      check(u_apb_regs.config_request == level[0], "the reset does not meet the wanted request level");
      strobes_before[0] = tone_strobes[0];
      strobes_before[1] = tone_strobes[1];
      shadows_changed = 1'b0;
      watching_shadows = 1'b1;
      pulse_apb_reset(RESET_CYCLES);
      @(posedge apb_clk iff !apb_reset);
      watching_shadows = 1'b0;
      check(!shadows_changed, $sformatf("the shadows changed during an APB reset at level %0d", level));
      reset_config_model();
      read_all_config("after an APB reset with the gate closed");
      wait_shadows("after an APB reset with the gate closed");
      check(tone_strobes[0] == strobes_before[0] && tone_strobes[1] == strobes_before[1],
            "the reset values gave a tone strobe");
    end
    end_test();

    // POWER UP FROM OTHER START STATES
    // The flops are set to random values, or all ones, at a random moment,
    // and the pins fall at once or within one dsp_clk period. Every eighth
    // pass holds the pins low for eight APB cycles and more instead.
    begin_test("power_up_again");
    for (int pass = 0; pass < 32; pass++) begin
      #($urandom_range(APB_PERIOD, 1));
      while (any_edge_at($time)) begin
        #1;
      end
      judging = 1'b0;
      reset_edges_armed = 1'b0;
      scramble(pass % 8 == 0);
      if (pass % 8 == 4) begin
        power_up($sformatf("pass %0d, long pins", pass), 8 * APB_PERIOD + $urandom_range(APB_PERIOD),
                 8 * APB_PERIOD + $urandom_range(APB_PERIOD), 8 * APB_PERIOD + $urandom_range(APB_PERIOD), 0);
      end else begin
        power_up($sformatf("pass %0d, %s", pass, pass % 8 == 0 ? "all ones" : "random"),
                 RESET_CYCLES * DSP_PERIOD, RESET_CYCLES * APB_PERIOD, RESET_CYCLES * REF_PERIOD,
                 pass % 2 == 1 ? DSP_PERIOD - 1 : 0);
      end
    end
    $display("  %0d of %0d power-ups ended the dsp reset before the APB reset took hold", early_ends, power_ups);
    end_test();

    // DATAPATH RESET ENDS
    // Every dsp reset pulse of the run must have ended once.
    begin_test("reset_edges");
    $display("  %0d datapath reset ends, %0d dsp reset pulses", reset_edges, dsp_pulses);
    check(reset_edges > 0 && reset_edges == dsp_pulses, "the datapath reset ends do not match the dsp reset pulses");
    end_test();

    $display("infra: %0d checks, %0d errors", checks, failures);
    $display("%0d passed, %0d failed", tests_passed, tests_failed);
    if (tests_failed != 0) begin
      $fatal(1, "crossing testbench failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (200) begin
      #(100_000_000);
    end
    $fatal(1, "watchdog: the testbench did not finish");
  end

endmodule
