// Cycle-by-cycle comparison of the fakeregfile_128x64 model with the model's vectors.
module fakeregfile_128x64_tb;

  logic        clk;
  logic        wen_in;
  logic [6:0]  waddr_in;
  logic [63:0] wdata_in;
  logic [63:0] wmask_in;
  logic        ren_in;
  logic [6:0]  raddr_in;
  wire  [63:0] rdata_out;

  fakeregfile_128x64 dut (
    .rdata_out (rdata_out),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wdata_in  (wdata_in),
    .wmask_in  (wmask_in),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .wclk      (clk),
    .rclk      (clk)
  );

  logic [63:0] expect_rdata;

  string  path;
  integer handle;
  integer count;
  integer cycle;
  integer errors;
  integer row;

  initial begin
    clk = 1'b0;
    errors = 0;
    cycle = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL: no +vectors=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "FAIL: cannot open %s", path);
    end

    // The model starts from an empty memory and read register.
    for (row = 0; row < 128; row = row + 1) begin
      dut.mem[row] = 64'b0;
    end
    dut.rdata_out = 64'b0;

    while (!$feof(handle)) begin
      count = $fscanf(handle, "%h %h %h %h %h %h %h\n",
                      wen_in, waddr_in, wdata_in, wmask_in, ren_in, raddr_in, expect_rdata);
      if (count != 7) begin
        $fatal(1, "FAIL: %s line %0d has %0d fields", path, cycle + 1, count);
      end
      #5 clk = 1'b1;
      #1;
      if (rdata_out !== expect_rdata) begin
        errors = errors + 1;
        if (errors <= 10) begin
          $display("cycle %0d: rdata_out is %h, expected %h", cycle, rdata_out, expect_rdata);
        end
      end
      #4 clk = 1'b0;
      cycle = cycle + 1;
    end
    $fclose(handle);

    if (cycle == 0) begin
      $fatal(1, "FAIL: %s holds no vectors", path);
    end
    if (errors != 0) begin
      $fatal(1, "FAIL: fakeregfile_128x64, %0d mismatches in %0d cycles", errors, cycle);
    end
    $display("PASS: fakeregfile_128x64, %0d cycles", cycle);
    $finish;
  end

endmodule
