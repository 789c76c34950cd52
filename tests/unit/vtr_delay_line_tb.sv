// Cycle-by-cycle comparison of vtr_delay_line, with its macro models, against the model's vectors.
module vtr_delay_line_tb;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic [127:0] write_data;
  logic         write_valid;
  logic [9:0]   write_index;
  logic [9:0]   port_index;
  logic [8:0]   depth;
  logic [2:0]   dist_k;
  logic [7:0]   dist_mu;
  logic [9:0]   read_index;
  logic         read_valid;
  wire  [511:0] taps;
  logic [7:0]   tap_mu;
  logic         tap_valid;
  logic         tap_start;

  vtr_delay_line dut (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_data  (write_data),
    .write_valid (write_valid),
    .write_index (write_index),
    .port_index  (port_index),
    .depth       (depth),
    .dist_k      (dist_k),
    .dist_mu     (dist_mu),
    .read_index  (read_index),
    .read_valid  (read_valid),
    .taps        (taps),
    .tap_mu      (tap_mu),
    .tap_valid   (tap_valid),
    .tap_start   (tap_start)
  );

  // EXPECTED OUTPUTS
  logic [9:0]   expect_read_index;
  logic         expect_read_valid;
  logic         expect_tap_valid;
  logic         expect_tap_start;
  logic [7:0]   expect_tap_mu;
  logic [511:0] expect_taps;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;
  logic   strict;

  // From a random start state only data that is marked valid, and every
  // control output after the first two reset edges, is compared.
  task automatic check(input string name, input logic [511:0] actual, input logic [511:0] expected, input logic compared);
    if (compared && actual !== expected) begin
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
    strict = !$test$plusargs("random_start");
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end

    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                      rst, write_valid, write_index, port_index, depth, dist_k, dist_mu, write_data,
                      expect_read_index, expect_read_valid, expect_tap_valid, expect_tap_start,
                      expect_tap_mu, expect_taps);
      if (count != 14) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      check("read_index", {502'b0, read_index}, {502'b0, expect_read_index}, strict || cycle >= 2);
      check("read_valid", {511'b0, read_valid}, {511'b0, expect_read_valid}, strict || cycle >= 2);
      check("tap_valid", {511'b0, tap_valid}, {511'b0, expect_tap_valid}, strict || cycle >= 2);
      check("tap_start", {511'b0, tap_start}, {511'b0, expect_tap_start}, strict || expect_tap_valid);
      check("tap_mu", {504'b0, tap_mu}, {504'b0, expect_tap_mu}, strict || expect_tap_valid);
      check("taps", taps, expect_taps, strict || expect_tap_valid);
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: vtr_delay_line, %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: vtr_delay_line, %0d cycles, %s start", cycle, strict ? "zero" : "random");
    $finish;
  end

endmodule
