// Cycle-by-cycle comparison of vtr_jitter_estimator with the model's vectors.
module vtr_jitter_estimator_tb;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic [63:0] record;
  logic        record_valid;
  logic [9:0]  record_index;
  logic [9:0]  port_index;
  logic [8:0]  depth;
  logic [9:0]  read_index;
  logic        read_valid;
  logic        ff_enable;
  logic        freq_track;
  logic [2:0]  ga;
  logic [3:0]  fs;
  logic [23:0] tone1_freq;
  logic [23:0] tone2_freq;
  logic [1:0]  tone_freq_load;
  logic [23:0] ff_delay;
  logic [31:0] amp1;
  logic [31:0] amp2;
  logic [23:0] omega1;
  logic [23:0] omega2;
  logic [15:0] phase;

  vtr_jitter_estimator dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .record(record),
    .record_valid(record_valid),
    .record_index(record_index),
    .port_index(port_index),
    .depth(depth),
    .read_index(read_index),
    .read_valid(read_valid),
    .ff_enable(ff_enable),
    .freq_track(freq_track),
    .ga(ga),
    .fs(fs),
    .tone1_freq(tone1_freq),
    .tone2_freq(tone2_freq),
    .tone_freq_load(tone_freq_load),
    .ff_delay(ff_delay),
    .amp1(amp1),
    .amp2(amp2),
    .omega1(omega1),
    .omega2(omega2),
    .phase(phase)
  );

  // EXPECTED OUTPUTS
  logic [23:0] expect_ff_delay;
  logic [31:0] expect_amp1;
  logic [31:0] expect_amp2;
  logic [23:0] expect_omega1;
  logic [23:0] expect_omega2;
  logic [15:0] expect_phase;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;

  task automatic check(input string name, input logic [31:0] actual, input logic [31:0] expected);
    if (actual !== expected) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, name, actual, expected);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
    scan_en = 1'b0;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end

    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      rst, record, record_valid, record_index, port_index, depth,
                      read_index, read_valid, ff_enable, freq_track, ga, fs,
                      tone1_freq, tone2_freq, tone_freq_load,
                      expect_ff_delay, expect_amp1, expect_amp2, expect_omega1, expect_omega2,
                      expect_phase);
      if (count != 21) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      check("ff_delay", {8'b0, ff_delay}, {8'b0, expect_ff_delay});
      check("amp1", amp1, expect_amp1);
      check("amp2", amp2, expect_amp2);
      check("omega1", {8'b0, omega1}, {8'b0, expect_omega1});
      check("omega2", {8'b0, omega2}, {8'b0, expect_omega2});
      check("phase", {16'b0, phase}, {16'b0, expect_phase});
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: vtr_jitter_estimator, %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: vtr_jitter_estimator, %0d cycles", cycle);
    $finish;
  end

endmodule
