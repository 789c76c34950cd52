// Cycle-by-cycle comparison of vtr_timing_detector with the model's vectors.
module vtr_timing_detector_tb;

  parameter int WIDTH = 8;
  parameter bit RECORD_OUTPUT = 1'b1;
  parameter bit ERROR_OUTPUT = 1'b1;

  logic                  clk;
  logic                  rst;
  logic                  scan_en;
  logic [16*WIDTH-1:0]   data;
  logic                  valid;
  logic [9:0]            index;
  logic [63:0]           record;
  logic [15:0]           error;
  logic                  out_valid;
  logic [9:0]            out_index;

  vtr_timing_detector #(
    .WIDTH(WIDTH),
    .RECORD_OUTPUT(RECORD_OUTPUT),
    .ERROR_OUTPUT(ERROR_OUTPUT)
  ) dut (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .data(data),
    .valid(valid),
    .index(index),
    .record(record),
    .error(error),
    .out_valid(out_valid),
    .out_index(out_index)
  );

  // EXPECTED OUTPUTS
  logic        expect_valid;
  logic [9:0]  expect_index;
  logic [63:0] expect_record;
  logic [15:0] expect_error;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;

  task automatic check(input string name, input logic [63:0] actual, input logic [63:0] expected);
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
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h\n",
                      rst, valid, index, data,
                      expect_valid, expect_index, expect_record, expect_error);
      if (count != 8) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      check("out_valid", {63'b0, out_valid}, {63'b0, expect_valid});
      check("out_index", {54'b0, out_index}, {54'b0, expect_index});
      check("record", record, expect_record);
      check("error", {48'b0, error}, {48'b0, expect_error});
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: vtr_timing_detector width %0d, record %0d, error %0d, %0d mismatches in %0d cycles",
             WIDTH, RECORD_OUTPUT, ERROR_OUTPUT, errors, cycle);
    end
    $display("PASS: vtr_timing_detector width %0d, record %0d, error %0d, %0d cycles",
             WIDTH, RECORD_OUTPUT, ERROR_OUTPUT, cycle);
    $finish;
  end

endmodule
