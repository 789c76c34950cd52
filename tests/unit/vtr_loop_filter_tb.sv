// Cycle-by-cycle comparison of vtr_loop_filter with the model's vectors.
module vtr_loop_filter_tb;

  logic        clk;
  logic        rst;
  logic        scan_en;
  logic [15:0] error;
  logic        error_valid;
  logic        read_valid;
  logic [23:0] ff_delay;
  logic [9:0]  write_index;
  logic        loop_enable;
  logic        steer_enable;
  logic [3:0]  kp;
  logic [4:0]  ki;
  logic [4:0]  skp;
  logic [4:0]  ski;
  logic [23:0] delay_init;
  logic [2:0]  dist_k;
  logic [7:0]  dist_mu;
  logic [23:0] status_delay;
  logic [23:0] status_freq;
  logic        delay_limit;
  logic [19:0] steer_word;
  logic        steer_valid;

  vtr_loop_filter dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .error(error),
    .error_valid(error_valid),
    .read_valid(read_valid),
    .ff_delay(ff_delay),
    .write_index(write_index),
    .loop_enable(loop_enable),
    .steer_enable(steer_enable),
    .kp(kp),
    .ki(ki),
    .skp(skp),
    .ski(ski),
    .delay_init(delay_init),
    .dist_k(dist_k),
    .dist_mu(dist_mu),
    .status_delay(status_delay),
    .status_freq(status_freq),
    .delay_limit(delay_limit),
    .steer_word(steer_word),
    .steer_valid(steer_valid)
  );

  // EXPECTED OUTPUTS
  logic [2:0]  expect_dist_k;
  logic [7:0]  expect_dist_mu;
  logic [23:0] expect_status_delay;
  logic [23:0] expect_status_freq;
  logic        expect_delay_limit;
  logic [19:0] expect_steer_word;
  logic        expect_steer_valid;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;

  task automatic check(input string name, input logic [23:0] actual, input logic [23:0] expected);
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
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      rst, error, error_valid, read_valid, ff_delay, write_index,
                      loop_enable, steer_enable, kp, ki, skp, ski, delay_init,
                      expect_dist_k, expect_dist_mu, expect_status_delay, expect_status_freq,
                      expect_delay_limit, expect_steer_word, expect_steer_valid);
      if (count != 20) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      check("dist_k", {21'b0, dist_k}, {21'b0, expect_dist_k});
      check("dist_mu", {16'b0, dist_mu}, {16'b0, expect_dist_mu});
      check("status_delay", status_delay, expect_status_delay);
      check("status_freq", status_freq, expect_status_freq);
      check("delay_limit", {23'b0, delay_limit}, {23'b0, expect_delay_limit});
      check("steer_word", {4'b0, steer_word}, {4'b0, expect_steer_word});
      check("steer_valid", {23'b0, steer_valid}, {23'b0, expect_steer_valid});
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: vtr_loop_filter, %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: vtr_loop_filter, %0d cycles", cycle);
    $finish;
  end

endmodule
