// Cycle-by-cycle comparison of vtr_input_stage with the model's vectors.
module vtr_input_stage_tb;

  logic         clk;
  logic         rst;
  logic [127:0] in_data;
  logic         in_valid;
  logic [127:0] port_data;
  logic         port_valid;
  logic [9:0]   port_index;
  logic [127:0] write_data;
  logic         write_valid;
  logic [9:0]   write_index;

  vtr_input_stage dut (
    .clk         (clk),
    .rst         (rst),
    .in_data     (in_data),
    .in_valid    (in_valid),
    .port_data   (port_data),
    .port_valid  (port_valid),
    .port_index  (port_index),
    .write_data  (write_data),
    .write_valid (write_valid),
    .write_index (write_index)
  );

  // EXPECTED OUTPUTS
  logic [127:0] expect_port_data;
  logic         expect_port_valid;
  logic [9:0]   expect_port_index;
  logic [127:0] expect_write_data;
  logic         expect_write_valid;
  logic [9:0]   expect_write_index;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;
  logic   strict;

  // From a random start state only data that is marked valid, and every
  // control output after the first two reset edges, is compared.
  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected, input logic compared);
    if (compared && actual !== expected) begin
      errors = errors + 1;
      if (errors <= 10) begin
        $display("cycle %0d: %s is %h, expected %h", cycle, name, actual, expected);
      end
    end
  endtask

  initial begin
    clk = 1'b0;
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
      count = $fscanf(handle, "%h %h %h %h %h %h %h %h %h\n",
                      rst, in_valid, in_data,
                      expect_port_data, expect_port_valid, expect_port_index,
                      expect_write_data, expect_write_valid, expect_write_index);
      if (count != 9) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      check("port_data", port_data, expect_port_data, strict || expect_port_valid);
      check("port_valid", {127'b0, port_valid}, {127'b0, expect_port_valid}, strict || cycle >= 2);
      check("port_index", {118'b0, port_index}, {118'b0, expect_port_index}, strict || cycle >= 2);
      check("write_data", write_data, expect_write_data, strict || expect_write_valid);
      check("write_valid", {127'b0, write_valid}, {127'b0, expect_write_valid}, strict || cycle >= 2);
      check("write_index", {118'b0, write_index}, {118'b0, expect_write_index}, strict || cycle >= 2);
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: vtr_input_stage, %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: vtr_input_stage, %0d cycles, %s start", cycle, strict ? "zero" : "random");
    $finish;
  end

endmodule
