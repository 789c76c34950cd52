// Cycle-by-cycle comparison of vtr_farrow with the model's vectors.
module vtr_farrow_tb;

  parameter int FARROW_ORDER = 3;

  logic         clk;
  logic         rst;
  logic         scan_en;
  logic [511:0] taps;
  logic [7:0]   tap_mu;
  logic         tap_valid;
  logic         tap_start;
  logic [159:0] interp_data;
  logic         interp_valid;
  logic [159:0] out_data;
  logic         out_valid;
  logic         out_start;

  vtr_farrow #(
    .FARROW_ORDER (FARROW_ORDER)
  ) dut (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .taps         (taps),
    .tap_mu       (tap_mu),
    .tap_valid    (tap_valid),
    .tap_start    (tap_start),
    .interp_data  (interp_data),
    .interp_valid (interp_valid),
    .out_data     (out_data),
    .out_valid    (out_valid),
    .out_start    (out_start)
  );

  // EXPECTED OUTPUTS
  logic [159:0] expect_interp_data;
  logic         expect_interp_valid;
  logic [159:0] expect_out_data;
  logic         expect_out_valid;
  logic         expect_out_start;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;
  logic   strict;

  // From a random start state only data that is marked valid, and every
  // control output after the first two reset edges, is compared.
  task automatic check(input string name, input logic [159:0] actual, input logic [159:0] expected, input logic compared);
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
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h %h\n",
                      rst, tap_valid, tap_start, tap_mu, taps,
                      expect_interp_valid, expect_interp_data,
                      expect_out_valid, expect_out_start, expect_out_data);
      if (count != 10) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      check("interp_data", interp_data, expect_interp_data, strict || expect_interp_valid);
      check("interp_valid", {159'b0, interp_valid}, {159'b0, expect_interp_valid}, strict || cycle >= 2);
      check("out_data", out_data, expect_out_data, strict || cycle >= 2);
      check("out_valid", {159'b0, out_valid}, {159'b0, expect_out_valid}, strict || cycle >= 2);
      check("out_start", {159'b0, out_start}, {159'b0, expect_out_start}, strict || cycle >= 2);
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: vtr_farrow order %0d, %0d mismatches in %0d cycles", FARROW_ORDER, errors, cycle);
    end
    $display("PASS: vtr_farrow order %0d, %0d cycles, %s start", FARROW_ORDER, cycle, strict ? "zero" : "random");
    $finish;
  end

endmodule
