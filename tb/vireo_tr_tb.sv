`timescale 1ns/1ps

module vireo_tr_tb;

  // REGISTER MAP
  localparam logic [11:0] ADDR_ID          = 12'h000;
  localparam logic [11:0] ADDR_CTRL        = 12'h004;
  localparam logic [11:0] ADDR_DEPTH       = 12'h008;
  localparam logic [11:0] ADDR_LOOP_GAIN   = 12'h00C;
  localparam logic [11:0] ADDR_STEER_GAIN  = 12'h010;
  localparam logic [11:0] ADDR_DELAY_INIT  = 12'h014;
  localparam logic [11:0] ADDR_TONE1_FREQ  = 12'h018;
  localparam logic [11:0] ADDR_TONE2_FREQ  = 12'h01C;
  localparam logic [11:0] ADDR_EST_GAIN    = 12'h020;
  localparam logic [11:0] ADDR_DELAY       = 12'h040;
  localparam logic [11:0] ADDR_FREQ        = 12'h044;
  localparam logic [11:0] ADDR_STEER       = 12'h048;
  localparam logic [11:0] ADDR_FLAGS       = 12'h04C;
  localparam logic [11:0] ADDR_TONE1_AMP   = 12'h050;
  localparam logic [11:0] ADDR_TONE2_AMP   = 12'h054;
  localparam logic [11:0] ADDR_TONE1_OMEGA = 12'h058;
  localparam logic [11:0] ADDR_TONE2_OMEGA = 12'h05C;
  localparam logic [11:0] ADDR_PHASE       = 12'h060;

  localparam logic [31:0] ID_VALUE = 32'h5654_5201;
  localparam logic [31:0] CTRL_STEER = 32'h8;
  localparam logic [31:0] DELAY_MIDDLE = 32'h0060_0000;

  localparam int CONFIG_COUNT = 8;
  localparam logic [11:0] CONFIG_ADDR [CONFIG_COUNT] = '{
    ADDR_CTRL, ADDR_DEPTH, ADDR_LOOP_GAIN, ADDR_STEER_GAIN,
    ADDR_DELAY_INIT, ADDR_TONE1_FREQ, ADDR_TONE2_FREQ, ADDR_EST_GAIN};
  localparam logic [31:0] CONFIG_MASK [CONFIG_COUNT] = '{
    32'h0000_000F, 32'h0000_01FF, 32'h0000_1F0F, 32'h0000_1F1F,
    32'h00FF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_0F07};
  localparam logic [31:0] CONFIG_RESET [CONFIG_COUNT] = '{
    32'h0000_0000, 32'd300, 32'h0000_1008, 32'h0000_0C08,
    32'h0060_0000, 32'h0000_0000, 32'h0000_0000, 32'h0000_0401};

  localparam int STATUS_COUNT = 10;
  localparam logic [11:0] STATUS_ADDR [STATUS_COUNT] = '{
    ADDR_DELAY, ADDR_FREQ, ADDR_STEER, ADDR_FLAGS, ADDR_TONE1_AMP,
    ADDR_TONE2_AMP, ADDR_TONE1_OMEGA, ADDR_TONE2_OMEGA, ADDR_PHASE, ADDR_ID};
  localparam logic [31:0] STATUS_MASK [STATUS_COUNT] = '{
    32'h00FF_FFFF, 32'h00FF_FFFF, 32'h000F_FFFF, 32'h0000_0001, 32'hFFFF_FFFF,
    32'hFFFF_FFFF, 32'h00FF_FFFF, 32'h00FF_FFFF, 32'h0000_FFFF, 32'hFFFF_FFFF};

  // TIMING RULES
  localparam int SAMPLE_LATENCY = 13;     // W2 to the pins, without the depth
  localparam int LATENCY_LIMIT = 16;
  localparam int LOOP_LATENCY_LIMIT = 22;
  localparam int STEER_DEADLINE = 200;    // dsp cycles from a steering update to the synthesizer
  localparam int STATUS_WINDOW = 110;     // dsp cycles in which a scheduled status read must end
  localparam int APB_TIMEOUT = 40;        // apb cycles
  localparam int RESET_MIN = 4;
  localparam int RESET_END_MIN = 26;      // dsp edges from the release of a dsp reset to its earliest end
  localparam int RELOAD_APB_CYCLES = 4;   // apb cycles from the release in which the reload comes

  // CASE STORAGE
  localparam int MAX_STIM = 16384;
  localparam int MAX_EXPECT = 16384;
  localparam int MAX_REFERENCE = 8192;
  localparam int MAX_STEER = 512;
  localparam int MAX_STATUS = 1024;
  localparam int MAX_CONFIG = 32;
  localparam int META_WORDS = 32;
  localparam int MAX_LOG = 16384;
  localparam int MAX_RECEIVED = 1024;
  localparam int MAX_RESET_EVENTS = 256;

  // meta.hex positions
  localparam int META_VERSION = 0;
  localparam int META_STIM = 1;
  localparam int META_EXPECT = 2;
  localparam int META_STEER = 3;
  localparam int META_STATUS = 4;
  localparam int META_CONFIG = 5;
  localparam int META_DEPTH = 6;
  localparam int META_REFERENCE = 7;
  localparam int META_REFERENCE_FIRST = 8;
  localparam int META_PARAM = 9;          // 9 .. 15, by case kind
  localparam int META_RESET_STATUS = 16;  // 16 .. 24, status after a dsp reset, in STATUS_ADDR order

  // DUT PORTS
  logic         dsp_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         ref_clk = 1'b0;
  logic         dsp_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic [127:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic [159:0] out_data;
  logic         out_valid;
  logic         out_start;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  steer_word;
  logic         steer_req;
  logic         steer_ack = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  vireo_tr dut (
    .dsp_clk     (dsp_clk),
    .dsp_rst_n   (dsp_rst_n),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .ref_clk     (ref_clk),
    .ref_rst_n   (ref_rst_n),
    .steer_word  (steer_word),
    .steer_req   (steer_req),
    .steer_ack   (steer_ack),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // The DUT is driven and sampled on falling edges only. Verilator resumes a
  // process that waits on a rising edge before the clocked logic of that edge,
  // so rising-edge driving would race with the DUT.
  real dsp_period_ns = 0.909;
  real apb_period_ns = 10.0;
  real ref_period_ns = 6.4;

  initial begin
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) dsp_period_ns = 0.909;
    #0.311;
    forever #(dsp_period_ns / 2.0) dsp_clk = ~dsp_clk;
  end

  initial begin
    #2.373;
    forever #(apb_period_ns / 2.0) apb_clk = ~apb_clk;
  end

  initial begin
    #1.129;
    forever #(ref_period_ns / 2.0) ref_clk = ~ref_clk;
  end

  int dsp_edge = 0;   // rising edges so far; a value driven at stamp s is sampled at edge s + 1
  int apb_edge = 0;
  int ref_edge = 0;

  always @(posedge dsp_clk) dsp_edge <= dsp_edge + 1;
  always @(posedge apb_clk) apb_edge <= apb_edge + 1;
  always @(posedge ref_clk) ref_edge <= ref_edge + 1;

  // RESET SYNCHRONIZER MODELS
  // Each mirrors vtr_reset_sync: the domain is in reset in the cycle after an
  // edge at which the second flop holds 0.
  logic [1:0] dsp_sync_model = 2'b00;
  logic [1:0] apb_sync_model = 2'b00;
  logic [1:0] ref_sync_model = 2'b00;

  always @(posedge dsp_clk) dsp_sync_model <= {dsp_sync_model[0], dsp_rst_n};
  always @(posedge apb_clk) apb_sync_model <= {apb_sync_model[0], apb_rst_n};
  always @(posedge ref_clk) ref_sync_model <= {ref_sync_model[0], ref_rst_n};

  // ERRORS AND REPORTING
  string test_name = "";
  string phase_name = "start";
  int error_count = 0;
  bit checks_armed = 1'b0;

  string printed_phase = "";
  int phase_errors = 0;

  // At most 40 lines per phase, so that a flood of mismatches does not hide
  // the summary checks, which print always.
  task automatic fail(input string message, input bit always_print = 1'b0);
    error_count++;
    if (phase_name != printed_phase) begin
      printed_phase = phase_name;
      phase_errors = 0;
    end
    phase_errors++;
    if (phase_errors <= 40 || always_print)
      $display("BENCH FAIL [%s/%s] t=%0.3f ns dsp %0d: %s", test_name, phase_name, $realtime, dsp_edge, message);
    else if (phase_errors == 41)
      $display("BENCH FAIL [%s/%s] further errors of this phase are counted only", test_name, phase_name);
  endtask

  task automatic note(input string message);
    $display("[%s/%s] dsp %0d: %s", test_name, phase_name, dsp_edge, message);
  endtask

  task automatic finish_run();
    if (error_count == 0) begin
      $display("[%s] %0d dsp cycles, %0.1f us simulated", test_name, dsp_edge, $realtime / 1000.0);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL [%s] %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  real watchdog_us = 2000.0;

  initial begin
    #1;
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: the run did not finish in %0.0f us", watchdog_us));
    finish_run();
  end

  // CASE FILES
  string case_name = "";
  logic [128:0] stim_mem [MAX_STIM];
  logic [160:0] expect_mem [MAX_EXPECT];
  logic [160:0] reference_mem [MAX_REFERENCE];
  logic [31:0]  steer_mem [2 * MAX_STEER];
  logic [31:0]  status_mem [3 * MAX_STATUS];
  logic [31:0]  config_mem [2 * MAX_CONFIG];
  logic [31:0]  meta_mem [META_WORDS];
  logic [31:0]  status_got [MAX_STATUS];
  int stim_count = 0;
  int expect_count = 0;
  int reference_count = 0;
  int steer_count = 0;
  int status_count = 0;
  int config_count = 0;
  int case_depth = 300;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    for (int i = 0; i < META_WORDS; i++) meta_mem[i] = '0;
    $readmemh({folder, "meta.hex"}, meta_mem);
    if (meta_mem[META_VERSION] != 32'd1) begin
      fail($sformatf("case %s: meta.hex is missing or has format %0d", name, meta_mem[META_VERSION]));
      finish_run();
    end
    stim_count = int'(meta_mem[META_STIM]);
    expect_count = int'(meta_mem[META_EXPECT]);
    steer_count = int'(meta_mem[META_STEER]);
    status_count = int'(meta_mem[META_STATUS]);
    config_count = int'(meta_mem[META_CONFIG]);
    reference_count = int'(meta_mem[META_REFERENCE]);
    case_depth = int'(meta_mem[META_DEPTH]);
    if (stim_count > MAX_STIM || expect_count > MAX_EXPECT || steer_count > MAX_STEER ||
        status_count > MAX_STATUS || config_count > MAX_CONFIG || reference_count > MAX_REFERENCE) begin
      fail($sformatf("case %s is larger than the bench storage", name));
      finish_run();
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "config.hex"}, config_mem);
    if (expect_count > 0) $readmemh({folder, "expect.hex"}, expect_mem);
    if (steer_count > 0) $readmemh({folder, "steer.hex"}, steer_mem);
    if (status_count > 0) $readmemh({folder, "status.hex"}, status_mem);
    if (reference_count > 0) $readmemh({folder, "reference.hex"}, reference_mem);
    note($sformatf("case %s: %0d words in, %0d out, %0d steering words, D %0d",
                   name, stim_count, expect_count, steer_count, case_depth));
  endtask

  // DSP SOURCE
  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_CASE = 1;
  localparam int SOURCE_TAG = 2;

  int source_mode = SOURCE_IDLE;
  int source_pos = 0;
  int tag_gap_percent = 0;
  int tag_valid_count = 0;  // valid tag words driven since tags_start
  int case_stamp0 = 0;      // stamp at which stim line 0 is driven
  bit case_running = 1'b0;  // stim lines are being driven
  bit case_active = 1'b0;   // outputs are checked against expect.hex
  int case_cut = 32'h7fff_ffff;  // no output check at or after this stamp
  int case_out_index = 0;
  int case_errors = 0;
  int case_latency = 0;
  bit in_valid_hist [4096];

  // Tag words: lane l carries XI = edge[6:0], XQ = edge[13:7], YI = l and
  // YQ = -(l + 1), so every output sample names its source sample.
  function automatic logic [127:0] tag_word(input int sample_edge);
    logic [127:0] word;
    logic [13:0] tag;
    tag = 14'(sample_edge);
    for (int lane = 0; lane < 4; lane++) begin
      word[32 * lane +: 8] = {1'b0, tag[6:0]};
      word[32 * lane + 8 +: 8] = {1'b0, tag[13:7]};
      word[32 * lane + 16 +: 8] = 8'(lane);
      word[32 * lane + 24 +: 8] = 8'(-(lane + 1));
    end
    return word;
  endfunction

  // OUTPUT LOG
  int log_count = 0;
  int log_stamp [MAX_LOG];
  logic [160:0] log_word [MAX_LOG];
  bit log_overflow = 1'b0;
  logic [159:0] last_out_data = '0;
  bit dsp_reset_recent = 1'b1;
  bit dsp_reset_prev = 1'b1;
  bit out_hold_armed = 1'b0;

  task automatic log_clear();
    @(posedge dsp_clk);
    log_count = 0;
    log_overflow = 1'b0;
  endtask

  always @(negedge dsp_clk) begin : dsp_side
    int stamp;
    bit reset_now;
    logic [160:0] got;
    int stim_line;
    stamp = dsp_edge;
    reset_now = !dsp_sync_model[1];
    got = {out_start, out_data};

    // OUTPUT CHECKS
    if (checks_armed) begin
      if (dsp_reset_prev && out_valid)
        fail("out_valid high in a cycle that follows dsp reset");
      if (out_hold_armed && !dsp_reset_recent && !out_valid && out_data !== last_out_data)
        fail($sformatf("out_data changed without out_valid: %h -> %h", last_out_data, out_data));
    end
    if (out_valid) begin
      if (log_count < MAX_LOG) begin
        log_stamp[log_count] = stamp;
        log_word[log_count] = got;
        log_count++;
      end else begin
        log_overflow = 1'b1;
      end
    end

    if (case_active && stamp < case_cut) begin
      stim_line = stamp - case_latency - case_stamp0;
      if (stamp >= case_stamp0 && stim_line < stim_count) begin
        if (stim_line < 0) begin
          if (out_valid) case_error($sformatf("out_valid %0d cycles before any word of the case can arrive", -stim_line));
        end else if (out_valid !== stim_mem[stim_line][128]) begin
          case_error($sformatf("out_valid %0d, expected %0d (stim line %0d, %0d cycles after its in_valid)",
                               out_valid, stim_mem[stim_line][128], stim_line, case_latency));
        end
      end
      if (out_valid) begin
        if (case_out_index >= expect_count) begin
          case_error($sformatf("output word %0d beyond the %0d expected", case_out_index, expect_count));
        end else if (got !== expect_mem[case_out_index]) begin
          case_error($sformatf("output word %0d: expected start %0d data %h, got start %0d data %h",
                               case_out_index, expect_mem[case_out_index][160], expect_mem[case_out_index][159:0],
                               out_start, out_data));
        end
        case_out_index++;
      end
    end

    last_out_data = out_data;
    dsp_reset_recent = reset_now || dsp_reset_prev;
    dsp_reset_prev = reset_now;

    // DRIVER, for the edge at stamp + 1
    case (source_mode)
      SOURCE_CASE: begin
        if (source_pos == 0) case_stamp0 = stamp;
        if (source_pos < stim_count) begin
          in_valid = stim_mem[source_pos][128];
          in_data = stim_mem[source_pos][127:0];
          source_pos++;
        end else begin
          in_valid = 1'b0;
          source_mode = SOURCE_IDLE;
          case_running = 1'b0;
        end
      end
      SOURCE_TAG: begin
        in_valid = ($urandom_range(99) >= tag_gap_percent);
        in_data = tag_word(stamp + 1);
        if (in_valid) tag_valid_count++;
      end
      default: in_valid = 1'b0;
    endcase
    in_valid_hist[(stamp + 1) % 4096] = in_valid;
  end

  task automatic case_error(input string message);
    case_errors++;
    fail({"case ", case_name, ": ", message});
  endtask

  // APB MONITOR
  bit apb_psel_at_edge = 1'b0;
  bit apb_reset_prev = 1'b1;

  always @(posedge apb_clk) apb_psel_at_edge <= apb_psel;

  int apb_pin_high_cycles = 0;

  // The master drops a transfer when the pin falls, two edges before the
  // slave enters reset, so a late apb_pready then is no fault.
  always @(negedge apb_clk) begin : apb_monitor
    if (checks_armed) begin
      if (apb_reset_prev && apb_pready)
        fail("apb_pready high in a cycle that follows APB reset");
      if (apb_pready && !apb_psel_at_edge && apb_pin_high_cycles > 3)
        fail("apb_pready high without a transfer");
    end
    apb_reset_prev = !apb_sync_model[1];
    apb_pin_high_cycles = apb_rst_n ? apb_pin_high_cycles + 1 : 0;
  end

  // APB MASTER
  localparam int APB_DONE = 0;
  localparam int APB_TIMED_OUT = 1;
  localparam int APB_ABORTED = 2;

  int apb_last_cycles = 0;     // access cycles of the last transfer
  int apb_last_start_stamp = 0;  // dsp stamp at which its setup was driven
  int apb_last_end_stamp = 0;    // dsp stamp at which it ended
  int apb_access_count = 0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int result,
                              input bit aligned = 1'b0);
    int cycles;
    if (!aligned) @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    apb_last_start_stamp = dsp_edge;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    cycles = 0;
    result = APB_DONE;
    rdata = '0;
    slverr = 1'b0;
    forever begin
      cycles++;
      if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      if (!apb_rst_n) begin
        result = APB_ABORTED;
        break;
      end
      if (cycles > APB_TIMEOUT) begin
        result = APB_TIMED_OUT;
        break;
      end
      @(negedge apb_clk);
    end
    apb_last_cycles = cycles;
    if (result == APB_DONE) @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_last_end_stamp = dsp_edge;
    apb_access_count++;
  endtask

  // access cycles of configuration writes and status reads, for the timing check of the workload
  int write_cycles_min = 1000;
  int write_cycles_max = 0;
  int status_cycles_min = 1000;
  int status_cycles_max = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit slverr;
    int result;
    apb_transfer(1'b1, address, data, rdata, slverr, result);
    if (result == APB_DONE && !slverr) begin
      if (apb_last_cycles < write_cycles_min) write_cycles_min = apb_last_cycles;
      if (apb_last_cycles > write_cycles_max) write_cycles_max = apb_last_cycles;
    end
    if (result != APB_DONE)
      fail($sformatf("APB write of %03h did not end (%0s)", address, result == APB_ABORTED ? "reset" : "timeout"));
    else if (slverr)
      fail($sformatf("APB write of %03h ended with apb_pslverr", address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output bit slverr);
    int result;
    apb_transfer(1'b0, address, '0, data, slverr, result);
    if (result != APB_DONE) begin
      fail($sformatf("APB read of %03h did not end (%0s)", address, result == APB_ABORTED ? "reset" : "timeout"));
      slverr = 1'b1;
    end
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    bit slverr;
    apb_read(address, data, slverr);
    if (slverr) fail($sformatf("%s: read of %03h ended with apb_pslverr", what, address));
    else if (data !== value) fail($sformatf("%s: read of %03h gave %h, expected %h", what, address, data, value));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit slverr;
    int result;
    apb_transfer(write, address, 32'hFFFF_FFFF, data, slverr, result);
    if (result != APB_DONE) fail($sformatf("%s: access to %03h did not end", what, address));
    else if (!slverr) fail($sformatf("%s: access to %03h ended without apb_pslverr", what, address));
  endtask

  task automatic wait_dsp_ready();
    logic [31:0] data;
    bit slverr;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_FLAGS, data, slverr);
      tries++;
      if (slverr) repeat (3) @(negedge apb_clk);
    end while (slverr && tries < 60);
    if (slverr) fail("status reads still end with apb_pslverr after 60 tries");
  endtask

  task automatic write_config_table(input logic [31:0] values [CONFIG_COUNT]);
    for (int i = 0; i < CONFIG_COUNT; i++) apb_write(CONFIG_ADDR[i], values[i]);
  endtask

  task automatic default_config(output logic [31:0] values [CONFIG_COUNT]);
    for (int i = 0; i < CONFIG_COUNT; i++) values[i] = CONFIG_RESET[i];
  endtask

  // RESET PINS
  // Pins change on falling edges of their own clock and stay low for the given
  // number of rising edges.
  int ref_reset_count = 0;
  int ref_reset_from [MAX_RESET_EVENTS];
  int ref_reset_to [MAX_RESET_EVENTS];

  task automatic pulse_dsp_reset(input int cycles);
    @(negedge dsp_clk);
    dsp_rst_n = 1'b0;
    repeat (cycles) @(negedge dsp_clk);
    dsp_rst_n = 1'b1;
  endtask

  task automatic pulse_apb_reset(input int cycles);
    @(negedge apb_clk);
    apb_rst_n = 1'b0;
    repeat (cycles) @(negedge apb_clk);
    apb_rst_n = 1'b1;
  endtask

  task automatic pulse_ref_reset(input int cycles);
    @(negedge ref_clk);
    ref_rst_n = 1'b0;
    if (ref_reset_count < MAX_RESET_EVENTS) ref_reset_from[ref_reset_count] = dsp_edge;
    repeat (cycles) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    if (ref_reset_count < MAX_RESET_EVENTS) begin
      ref_reset_to[ref_reset_count] = dsp_edge;
      ref_reset_count++;
    end
  endtask

  // STEERING SYNTHESIZER
  localparam int SYN_IDLE = 0;
  localparam int SYN_RISE = 1;
  localparam int SYN_HIGH = 2;
  localparam int SYN_FALL = 3;

  int syn_state = SYN_IDLE;
  int syn_count = 0;
  int syn_delay_max = 4;       // ref cycles before each ack edge
  int syn_hold_until = 0;      // ref stamp before which ack does not fall
  int received_count = 0;
  logic [19:0] received_word [MAX_RECEIVED];
  int received_stamp [MAX_RECEIVED];
  int req_rise_count = 0;
  bit ack_hist [4];
  logic [19:0] syn_word = '0;
  logic [19:0] word_prev = '0;
  bit req_prev = 1'b0;
  bit word_changed_prev = 1'b0;
  bit ref_reset_prev = 1'b1;
  bit ref_reset_recent = 1'b1;
  bit word_locked = 1'b0;      // from a request until the acknowledge falls

  always @(negedge ref_clk) begin : synthesizer
    int stamp;
    bit reset_now;
    stamp = ref_edge;
    reset_now = !ref_sync_model[1];

    // HANDSHAKE RULES
    if (checks_armed) begin
      if (ref_reset_prev && steer_req)
        fail("steer_req high in a cycle that follows ref reset");
      if (!ref_reset_recent) begin
        if (steer_req && !req_prev && (ack_hist[1] || ack_hist[2]))
          fail("steer_req rose while steer_ack was high");
        if (!steer_req && req_prev && !ack_hist[1])
          fail("steer_req fell before steer_ack was high");
        if (word_locked && steer_word !== syn_word)
          fail($sformatf("steer_word changed from %h to %h during a transfer", syn_word, steer_word));
        if (word_changed_prev && !(steer_req && !req_prev))
          fail("steer_word changed without steer_req rising in the next cycle");
      end
    end
    word_changed_prev = (steer_word !== word_prev) && !ref_reset_recent && checks_armed;
    if (steer_req && !req_prev) begin
      req_rise_count++;
      syn_word = steer_word;
      word_locked = 1'b1;
      if (received_count < MAX_RECEIVED) begin
        received_word[received_count] = steer_word;
        received_stamp[received_count] = dsp_edge;
        received_count++;
      end
    end

    // ACKNOWLEDGE
    case (syn_state)
      SYN_IDLE:
        if (steer_req) begin
          syn_count = $urandom_range(syn_delay_max, 1) - 1;
          syn_state = SYN_RISE;
        end
      SYN_RISE:
        if (syn_count == 0) begin
          steer_ack = 1'b1;
          syn_state = SYN_HIGH;
        end else begin
          syn_count--;
        end
      SYN_HIGH:
        if (!steer_req) begin
          syn_count = $urandom_range(syn_delay_max, 1) - 1;
          syn_state = SYN_FALL;
        end
      default:
        if (syn_count == 0 && stamp >= syn_hold_until) begin
          steer_ack = 1'b0;
          word_locked = 1'b0;
          syn_state = SYN_IDLE;
        end else if (syn_count > 0) begin
          syn_count--;
        end
    endcase
    if (reset_now || ref_reset_prev) word_locked = word_locked && steer_ack;

    ack_hist[3] = ack_hist[2];
    ack_hist[2] = ack_hist[1];
    ack_hist[1] = ack_hist[0];
    ack_hist[0] = steer_ack;
    req_prev = steer_req;
    word_prev = steer_word;
    ref_reset_recent = reset_now || ref_reset_prev;
    ref_reset_prev = reset_now;
  end

  // STEERING CHECKS
  // The produced words (steer.hex) are stamped from the case start. Every
  // received word must match a produced word in order, and within
  // STEER_DEADLINE of an update the synthesizer must hold that update's word,
  // unless a ref reset or a slow synthesizer interferes.
  int steer_matched = 0;   // received words of the last checked case
  int steer_slow_from = 32'h7fff_ffff;
  int steer_slow_to = 0;

  function automatic bit ref_reset_near(input int from_stamp, input int to_stamp);
    for (int i = 0; i < ref_reset_count; i++)
      if (ref_reset_from[i] <= to_stamp && ref_reset_to[i] + 60 >= from_stamp) return 1'b1;
    return 1'b0;
  endfunction

  task automatic check_steering(input int received_first, input int end_stamp);
    int match;
    int last_index;
    int update_stamp;
    int last_match;
    int last_received;
    int deadline_checks;
    int first_update;
    bit found;
    last_received = -1;
    steer_matched = 0;
    match = 0;
    deadline_checks = 0;
    last_match = -1;

    // in-order subsequence; words that arrive before the first update belong to the previous case
    first_update = steer_count > 0 ? case_stamp0 + 1 + int'(steer_mem[0]) : end_stamp;
    for (int i = received_first; i < received_count; i++) begin
      if (received_stamp[i] <= first_update || received_stamp[i] > end_stamp) continue;
      found = 1'b0;
      while (match < steer_count) begin
        update_stamp = case_stamp0 + 1 + int'(steer_mem[2 * match]);
        if (update_stamp >= received_stamp[i]) break;
        if (steer_mem[2 * match + 1][19:0] === received_word[i]) begin
          found = 1'b1;
          break;
        end
        match++;
      end
      if (!found) begin
        fail($sformatf("case %s: received steering word %h at dsp %0d is not the next produced word in order",
                       case_name, received_word[i], received_stamp[i]));
        return;
      end
      last_match = match;
      last_received = i;
      steer_matched++;
      match++;
    end

    // deadlines
    for (int p = 0; p < steer_count; p++) begin
      update_stamp = case_stamp0 + 1 + int'(steer_mem[2 * p]);
      if (update_stamp + STEER_DEADLINE > end_stamp) continue;
      if (p + 1 < steer_count && case_stamp0 + 1 + int'(steer_mem[2 * p + 2]) <= update_stamp + STEER_DEADLINE) continue;
      if (ref_reset_near(update_stamp - STEER_DEADLINE, update_stamp + STEER_DEADLINE)) continue;
      if (update_stamp + STEER_DEADLINE >= steer_slow_from && update_stamp - 1200 <= steer_slow_to) continue;
      last_index = -1;
      for (int i = received_first; i < received_count; i++)
        if (received_stamp[i] <= update_stamp + STEER_DEADLINE && received_stamp[i] > first_update) last_index = i;
      deadline_checks++;
      if (last_index < 0 || received_word[last_index] !== steer_mem[2 * p + 1][19:0])
        fail($sformatf("case %s: %0d cycles after the steering update at dsp %0d the synthesizer holds %h, expected %h",
                       case_name, STEER_DEADLINE, update_stamp,
                       last_index < 0 ? 20'h0 : received_word[last_index], steer_mem[2 * p + 1][19:0]));
    end

    // the last word
    if (steer_count > 0) begin
      if (last_received < 0)
        fail($sformatf("case %s: no steering word reached the synthesizer", case_name));
      else if (last_match != steer_count - 1 &&
               case_stamp0 + 1 + int'(steer_mem[2 * steer_count - 2]) + STEER_DEADLINE <= end_stamp &&
               received_word[last_received] !== steer_mem[2 * steer_count - 1][19:0])
        fail($sformatf("case %s: the last received steering word %h is not the last produced %h",
                       case_name, received_word[last_received], steer_mem[2 * steer_count - 1][19:0]));
    end
    note($sformatf("steering: %0d words produced, %0d received, %0d deadlines met",
                   steer_count, steer_matched, deadline_checks));
  endtask

  // CASE RUNNER
  task automatic write_case_config();
    for (int i = 0; i < config_count; i++)
      apb_write(config_mem[2 * i][11:0], config_mem[2 * i + 1]);
  endtask

  task automatic status_schedule();
    int i;
    int issue;
    logic [31:0] data;
    bit slverr;
    bit allowed;
    int j;
    i = 0;
    while (i < status_count) begin
      issue = case_stamp0 + int'(status_mem[3 * i]);
      while (dsp_edge < issue) @(negedge dsp_clk);
      apb_read(status_mem[3 * i + 1][11:0], data, slverr);
      if (!slverr && apb_last_cycles < status_cycles_min) status_cycles_min = apb_last_cycles;
      if (!slverr && apb_last_cycles > status_cycles_max) status_cycles_max = apb_last_cycles;
      if (apb_last_end_stamp > issue + STATUS_WINDOW)
        fail($sformatf("case %s: status read of %03h issued at case cycle %0d ended %0d cycles late",
                       case_name, status_mem[3 * i + 1][11:0], status_mem[3 * i],
                       apb_last_end_stamp - issue - STATUS_WINDOW));
      allowed = 1'b0;
      j = i;
      while (j < status_count && status_mem[3 * j] == status_mem[3 * i] &&
             status_mem[3 * j + 1] == status_mem[3 * i + 1]) begin
        if (data === status_mem[3 * j + 2]) allowed = 1'b1;
        status_got[j] = data;
        j++;
      end
      if (slverr)
        fail($sformatf("case %s: status read of %03h at case cycle %0d ended with apb_pslverr",
                       case_name, status_mem[3 * i + 1][11:0], status_mem[3 * i]));
      else if (!allowed)
        fail($sformatf("case %s: status read of %03h at case cycle %0d gave %h, expected %h%s",
                       case_name, status_mem[3 * i + 1][11:0], status_mem[3 * i], data, status_mem[3 * i + 2],
                       j - i > 1 ? " (or a later value of the read window)" : ""));
      i = j;
    end
  endtask

  int case_received_first = 0;

  // Runs one case from a fresh dsp domain: configuration, readiness, traffic,
  // scheduled status reads, then the output and steering checks.
  task automatic run_case(input string name, input bit check_steer = 1'b1);
    load_case(name);
    phase_name = name;
    write_case_config();
    wait_dsp_ready();
    log_clear();
    case_latency = SAMPLE_LATENCY + case_depth;
    case_out_index = 0;
    case_errors = 0;
    case_cut = 32'h7fff_ffff;
    case_received_first = received_count;
    source_pos = 0;
    case_running = 1'b1;
    case_stamp0 = dsp_edge;
    source_mode = SOURCE_CASE;
    case_active = 1'b1;
    out_hold_armed = 1'b1;
    fork
      status_schedule();
      wait (!case_running);
    join
    repeat (case_latency + 8) @(negedge dsp_clk);
    case_active = 1'b0;
    if (case_out_index != expect_count && dsp_edge < case_cut)
      case_error($sformatf("%0d output words, expected %0d", case_out_index, expect_count));
    if (check_steer) check_steering(case_received_first, case_stamp0 + stim_count);
    note($sformatf("case %s done: %0d words compared, %0d errors", name, case_out_index, case_errors));
  endtask

  task automatic reset_dsp_and_wait(input int cycles = 8);
    pulse_dsp_reset(cycles);
    wait_dsp_ready();
  endtask

  // TAG ANALYSIS
  // Decodes one output lane of a tag word (loop off, M = 0), which is four
  // times a single input sample, into its sample edge and lane.
  function automatic bit tag_decode(input logic [159:0] word, input int lane, input int out_edge,
                                    output int sample_edge, output int source_lane);
    logic signed [9:0] xi, xq, yi, yq;
    int tag;
    xi = word[40 * lane +: 10];
    xq = word[40 * lane + 10 +: 10];
    yi = word[40 * lane + 20 +: 10];
    yq = word[40 * lane + 30 +: 10];
    if (xi[1:0] != 0 || xq[1:0] != 0 || yi[1:0] != 0 || yq[1:0] != 0) return 1'b0;
    if (xi < 0 || xq < 0 || yi < 0 || yi > 12) return 1'b0;
    source_lane = int'(yi) / 4;
    if (int'(yq) != -4 * (source_lane + 1)) return 1'b0;
    tag = (int'(xq) / 4) * 128 + int'(xi) / 4;
    sample_edge = out_edge - ((out_edge - tag) % 16384 + 16384) % 16384;
    return 1'b1;
  endfunction

  // Checks every logged output word from log index first on: each lane must
  // be the sample that offset k selects from the three newest valid words, at
  // the latency that follows from the edge of its word. Words whose window
  // reaches back before tag_accept_from, or over a gap of more than 64
  // cycles, are skipped.
  task automatic check_tag_outputs(input int first, input int last, input int k, input int depth,
                                   input string what, output int worst_latency, output int words_checked);
    int sample_edge;
    int source_lane;
    int base;
    int latency;
    int receive_edge;
    int window_edge [3];
    bit found;
    int edge_now;
    worst_latency = 0;
    words_checked = 0;
    for (int i = first; i < last; i++) begin
      receive_edge = log_stamp[i] + 1;
      window_edge[2] = receive_edge - SAMPLE_LATENCY - depth;
      if (!in_valid_hist[window_edge[2] % 4096]) begin
        fail($sformatf("%s: out_valid at dsp %0d without an in_valid %0d cycles before", what, log_stamp[i],
                       SAMPLE_LATENCY + depth));
        return;
      end
      found = 1;
      edge_now = window_edge[2];
      for (int w = 1; w >= 0; w--) begin
        edge_now--;
        while (edge_now > window_edge[2] - 64 && !in_valid_hist[edge_now % 4096]) edge_now--;
        window_edge[w] = edge_now;
        if (edge_now <= window_edge[2] - 64) found = 0;
      end
      if (!found || window_edge[0] < tag_accept_from) continue;
      words_checked++;
      for (int lane = 0; lane < 4; lane++) begin
        base = k + lane + 1;
        if (!tag_decode(log_word[i][159:0], lane, receive_edge, sample_edge, source_lane)) begin
          fail($sformatf("%s: output at dsp %0d lane %0d is no input sample: %h", what, log_stamp[i], lane,
                         log_word[i][40 * lane +: 40]));
          return;
        end
        latency = receive_edge - sample_edge;
        if (source_lane != base % 4 || sample_edge != window_edge[base / 4]) begin
          fail($sformatf("%s: output at dsp %0d lane %0d holds lane %0d after %0d cycles, expected lane %0d after %0d (k %0d, D %0d)",
                         what, log_stamp[i], lane, source_lane, latency, base % 4,
                         receive_edge - window_edge[base / 4], k, depth));
          return;
        end
        if (latency > worst_latency) worst_latency = latency;
      end
    end
  endtask

  // TIMING PHASE OF OUTPUT WORDS
  // Band-edge (Godard) phase of the output, in unit intervals: the angle of
  // X conj(Z) summed over both polarizations, with X and Z the band-edge bins
  // summed over a sliding block of PHASE_BLOCK words.
  localparam int PHASE_BLOCK = 32;
  localparam real LOCK_PHASE = 0.5;   // the stable zero of the detector error in this measure

  function automatic real sample_value(input logic [160:0] word, input int lane, input int pol, input int part);
    logic signed [9:0] v;
    v = word[40 * lane + 20 * pol + 10 * part +: 10];
    return real'(v);
  endfunction

  real phase_trace [MAX_EXPECT];

  // source 0: the logged case outputs, 1: expect.hex, 2: reference.hex
  function automatic logic [160:0] trace_word(input int source, input int index);
    if (source == 0) return log_word[index];
    if (source == 1) return expect_mem[index];
    return reference_mem[index];
  endfunction

  // phase_trace[n] belongs to word first + n and uses the PHASE_BLOCK - 1 words before it too
  task automatic phase_of_words(input int source, input int first, input int count);
    real ur [2][PHASE_BLOCK], ui [2][PHASE_BLOCK], vr [2][PHASE_BLOCK], vi [2][PHASE_BLOCK];
    real xr, xi, zr, zi, pr, pi;
    logic [160:0] word;
    real s0r, s0i, s1r, s1i, s2r, s2i, s3r, s3i;
    int slot;
    for (int n = 1 - PHASE_BLOCK; n < count; n++) begin
      word = trace_word(source, first + n);
      slot = (n + PHASE_BLOCK) % PHASE_BLOCK;
      for (int p = 0; p < 2; p++) begin
        s0r = sample_value(word, 0, p, 0); s0i = sample_value(word, 0, p, 1);
        s1r = sample_value(word, 1, p, 0); s1i = sample_value(word, 1, p, 1);
        s2r = sample_value(word, 2, p, 0); s2i = sample_value(word, 2, p, 1);
        s3r = sample_value(word, 3, p, 0); s3i = sample_value(word, 3, p, 1);
        // U = s0 - j s1 - s2 + j s3, V = s0 + j s1 - s2 - j s3
        ur[p][slot] = s0r + s1i - s2r - s3i;
        ui[p][slot] = s0i - s1r - s2i + s3r;
        vr[p][slot] = s0r - s1i - s2r + s3i;
        vi[p][slot] = s0i + s1r - s2i - s3r;
      end
      if (n >= 0) begin
        pr = 0.0;
        pi = 0.0;
        for (int p = 0; p < 2; p++) begin
          xr = 0.0; xi = 0.0; zr = 0.0; zi = 0.0;
          for (int m = 0; m < PHASE_BLOCK; m++) begin
            xr += ur[p][m]; xi += ui[p][m]; zr += vr[p][m]; zi += vi[p][m];
          end
          pr += xr * zr + xi * zi;
          pi += xi * zr - xr * zi;
        end
        phase_trace[n] = $atan2(pi, pr) / (2.0 * 3.14159265358979);
      end
    end
  endtask

  function automatic real wrap_turn(input real value);
    return value - $floor(value + 0.5);
  endfunction

  // RMS deviation of phase_trace[first .. first + count) from its circular mean
  function automatic real phase_rms(input int first, input int count, output real mean);
    real c, s, d, sum;
    c = 0.0;
    s = 0.0;
    for (int n = first; n < first + count; n++) begin
      c += $cos(2.0 * 3.14159265358979 * phase_trace[n]);
      s += $sin(2.0 * 3.14159265358979 * phase_trace[n]);
    end
    mean = $atan2(s, c) / (2.0 * 3.14159265358979);
    sum = 0.0;
    for (int n = first; n < first + count; n++) begin
      d = phase_trace[n] - mean;
      d = d - $floor(d + 0.5);
      sum += d * d;
    end
    return $sqrt(sum / real'(count));
  endfunction

  // ANGLE OF A SINGLE-WORD RECORD
  // The look-ahead detector's record for the first valid word after a dsp
  // reset, when its sliding sums hold that word alone, and the CORDIC angle
  // that the estimator takes as its first C0.
  localparam int AHEAD_TRIM = 2;
  localparam int AHEAD_SCALE = 1;

  function automatic int sample_of_input(input logic [127:0] word, input int lane, input int pol, input int part);
    logic signed [7:0] v;
    v = word[32 * lane + 16 * pol + 8 * part +: 8];
    return int'(v);
  endfunction

  function automatic int saturate16(input int value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic int cordic_atan(input int i);
    return int'($floor($atan(2.0 ** (-i)) / (2.0 * 3.14159265358979) * 65536.0 + 0.5));
  endfunction

  function automatic logic [15:0] first_record_angle(input logic [127:0] word);
    int ur, ui, vr, vi;
    int x, y, xn;
    int angle;
    x = 0;
    y = 0;
    for (int p = 0; p < 2; p++) begin
      // U = s0 - j s1 - s2 + j s3, V = s0 + j s1 - s2 - j s3
      ur = sample_of_input(word, 0, p, 0) + sample_of_input(word, 1, p, 1) - sample_of_input(word, 2, p, 0) - sample_of_input(word, 3, p, 1);
      ui = sample_of_input(word, 0, p, 1) - sample_of_input(word, 1, p, 0) - sample_of_input(word, 2, p, 1) + sample_of_input(word, 3, p, 0);
      vr = sample_of_input(word, 0, p, 0) - sample_of_input(word, 1, p, 1) - sample_of_input(word, 2, p, 0) + sample_of_input(word, 3, p, 1);
      vi = sample_of_input(word, 0, p, 1) + sample_of_input(word, 1, p, 0) - sample_of_input(word, 2, p, 1) - sample_of_input(word, 3, p, 0);
      ur = ur >>> AHEAD_TRIM;
      ui = ui >>> AHEAD_TRIM;
      vr = vr >>> AHEAD_TRIM;
      vi = vi >>> AHEAD_TRIM;
      x += saturate16((ur * vr + ui * vi) >>> AHEAD_SCALE);
      y += saturate16((ui * vr - ur * vi) >>> AHEAD_SCALE);
    end

    // CORDIC in vectoring mode
    angle = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      angle = 32'h8000;
    end
    x = x <<< 2;
    y = y <<< 2;
    for (int i = 0; i < 14; i++) begin
      if (y >= 0) begin
        xn = x + (y >>> i);
        y = y - (x >>> i);
        angle += cordic_atan(i);
      end else begin
        xn = x - (y >>> i);
        y = y + (x >>> i);
        angle -= cordic_atan(i);
      end
      x = xn;
    end
    return 16'(angle);
  endfunction

  `include "vireo_tr_tb_tests.svh"

  // MAIN
  initial begin
    for (int i = 0; i < 4; i++) ack_hist[i] = 1'b0;
    for (int i = 0; i < 4096; i++) in_valid_hist[i] = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    phase_name = "power-up";
    dsp_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    ref_rst_n = 1'b0;
    if (test_name == "reset_min") begin
      // all three pins at their minimum length, from whatever state the start left
      power_up_watch();
      fork
        begin repeat (RESET_MIN) @(negedge dsp_clk); dsp_rst_n = 1'b1; end
        begin @(negedge apb_clk); repeat (RESET_MIN) @(negedge apb_clk); apb_rst_n = 1'b1; end
        begin @(negedge ref_clk); repeat (RESET_MIN) @(negedge ref_clk); ref_rst_n = 1'b1; end
      join
    end else begin
      repeat (8) @(negedge apb_clk);
      ref_rst_n = 1'b1;
      @(negedge apb_clk);
      apb_rst_n = 1'b1;
      @(negedge dsp_clk);
      dsp_rst_n = 1'b1;
    end
    repeat (4) @(negedge apb_clk);
    checks_armed = 1'b1;
    out_hold_armed = 1'b1;
    case (test_name)
      "workload":     test_workload();
      "lock":         test_lock();
      "feedforward":  test_feedforward();
      "tone_step":    test_tone_step();
      "gaps":         test_gaps();
      "reset_dsp":    test_reset_dsp();
      "reload":       test_reload();
      "reset_apb":    test_reset_apb();
      "reset_ref":    test_reset_ref();
      "reset_min":    test_reset_min();
      "collisions":   test_collisions();
      default:        fail({"unknown test ", test_name});
    endcase
    if (log_overflow) fail("the output log overflowed; a phase is too long for the bench storage");
    finish_run();
  end

endmodule
