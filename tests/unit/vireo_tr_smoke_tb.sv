`timescale 1ps/1ps
// Smoke test of the whole block against vectors from the top-level model.
module vireo_tr_smoke_tb #(
  parameter int FARROW_ORDER = 3
);

  localparam int DSP_PERIOD = 909;
  localparam int APB_PERIOD = 10000;
  localparam int REF_PERIOD = 6400;
  localparam int MAX_CYCLES = 16384;
  localparam int MAX_WORDS = 1024;

  // CLOCKS
  logic dsp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic ref_clk = 1'b0;

  initial begin
    #(137);
    forever begin
      #(DSP_PERIOD / 2) dsp_clk = 1'b1;
      #(DSP_PERIOD - DSP_PERIOD / 2) dsp_clk = 1'b0;
    end
  end

  initial begin
    #(2311);
    forever begin
      #(APB_PERIOD / 2) apb_clk = 1'b1;
      #(APB_PERIOD / 2) apb_clk = 1'b0;
    end
  end

  initial begin
    #(4049);
    forever begin
      #(REF_PERIOD / 2) ref_clk = 1'b1;
      #(REF_PERIOD / 2) ref_clk = 1'b0;
    end
  end

  // DEVICE UNDER TEST
  logic         dsp_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;
  logic         ref_rst_n = 1'b0;
  logic [127:0] in_data = 128'd0;
  logic         in_valid = 1'b0;
  logic [159:0] out_data;
  logic         out_valid;
  logic         out_start;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = 12'd0;
  logic [31:0]  apb_pwdata = 32'd0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [19:0]  steer_word;
  logic         steer_req;
  logic         steer_ack = 1'b0;
  logic [7:0]   scan_out;

  vireo_tr #(
    .FARROW_ORDER(FARROW_ORDER)
  ) dut (
    .dsp_clk(dsp_clk),
    .dsp_rst_n(dsp_rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start),
    .apb_clk(apb_clk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .ref_clk(ref_clk),
    .ref_rst_n(ref_rst_n),
    .steer_word(steer_word),
    .steer_req(steer_req),
    .steer_ack(steer_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // VECTORS
  string        folder;
  int           config_count;
  int           cycle_count;
  int           steer_count;
  int           status_count;
  logic [11:0]  config_address [16];
  logic [31:0]  config_data [16];
  logic [128:0] stimulus [MAX_CYCLES];
  logic [161:0] expected [MAX_CYCLES];
  logic [19:0]  steering [MAX_WORDS];
  logic [11:0]  status_address [16];
  logic [31:0]  status_data [16];

  task automatic load_vectors();
    int file;
    int count;
    if (!$value$plusargs("vectors=%s", folder)) begin
      $fatal(1, "no +vectors= folder");
    end
    file = $fopen({folder, "/counts.txt"}, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s/counts.txt", folder);
    end
    count = $fscanf(file, "%d %d %d %d", config_count, cycle_count, steer_count, status_count);
    $fclose(file);
    if (cycle_count > MAX_CYCLES || steer_count > MAX_WORDS || config_count > 16 || status_count > 16) begin
      $fatal(1, "vectors larger than the testbench arrays");
    end
    file = $fopen({folder, "/config.hex"}, "r");
    for (int i = 0; i < config_count; i++) begin
      count = $fscanf(file, "%h %h", config_address[i], config_data[i]);
    end
    $fclose(file);
    file = $fopen({folder, "/status.hex"}, "r");
    for (int i = 0; i < status_count; i++) begin
      count = $fscanf(file, "%h %h", status_address[i], status_data[i]);
    end
    $fclose(file);
    $readmemh({folder, "/stim.hex"}, stimulus, 0, cycle_count - 1);
    $readmemh({folder, "/expect.hex"}, expected, 0, cycle_count - 1);
    if (steer_count > 0) begin
      $readmemh({folder, "/steer.hex"}, steering, 0, steer_count - 1);
    end
  endtask

  // CHECKS
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR %0t ps: %s", $time, message);
    end
  endtask

  // DATAPATH
  // Edge k is the k-th edge at which the datapath is out of reset. Its input
  // is driven after edge k-1 and its outputs are compared at edge k+1.
  int  step = -1;
  bit  running = 1'b0;
  bit  finished = 1'b0;
  int  compared = 0;
  int  words_out = 0;

  always @(posedge dsp_clk) begin
    if (running && !finished) begin
      if (step < 0 && !dut.datapath_reset) begin
        step = 0;
      end else if (step >= 0) begin
        step++;
      end
      if (step >= 1) begin
        if ({out_valid, out_start, out_data} !== expected[step - 1]) begin
          fail($sformatf("cycle %0d: out_valid %0b out_start %0b out_data %040h, expected %0b %0b %040h",
                         step - 1, out_valid, out_start, out_data, expected[step - 1][161],
                         expected[step - 1][160], expected[step - 1][159:0]));
        end
        compared++;
        if (out_valid) begin
          words_out++;
        end
      end
      if (step >= 0 && step + 1 < cycle_count) begin
        in_valid <= stimulus[step + 1][128];
        in_data <= stimulus[step + 1][127:0];
      end else begin
        in_valid <= 1'b0;
      end
      if (step >= cycle_count) begin
        finished = 1'b1;
      end
    end
  end

  // SYNTHESIZER
  logic [19:0] received [$];
  int          ack_wait = 0;

  always @(posedge ref_clk) begin
    if (steer_req != steer_ack) begin
      ack_wait++;
      if (ack_wait == 3) begin
        if (steer_req && !finished) begin
          received.push_back(steer_word);
        end
        steer_ack <= steer_req;
        ack_wait = 0;
      end
    end else begin
      ack_wait = 0;
    end
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error);
    int cycles;
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge apb_clk);
      cycles++;
    end while (!apb_pready && cycles < 40);
    read_data = apb_prdata;
    error = apb_pslverr || !apb_pready;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] data;
  bit          error;
  int          position;

  initial begin
    load_vectors();
    repeat (10) begin
      @(posedge apb_clk);
    end
    apb_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    repeat (3) begin
      @(posedge apb_clk);
    end

    // The configuration is written while the dsp domain is held in reset,
    // so the reload at its end brings every value at once.
    for (int i = 0; i < config_count; i++) begin
      apb_access(1'b1, config_address[i], config_data[i], data, error);
      if (error) begin
        fail($sformatf("configuration write of %03h failed", config_address[i]));
      end
    end
    #(1234);
    dsp_rst_n = 1'b1;
    running = 1'b1;
    wait (finished);

    // status after the drain
    for (int i = 0; i < status_count; i++) begin
      apb_access(1'b0, status_address[i], 32'd0, data, error);
      if (error || data !== status_data[i]) begin
        fail($sformatf("status %03h reads %08h (pslverr %0b), expected %08h", status_address[i], data, error,
                       status_data[i]));
      end
    end

    // The received steering words are an in-order subsequence of the model's.
    position = 0;
    foreach (received[i]) begin
      while (position < steer_count && steering[position] !== received[i]) begin
        position++;
      end
      if (position >= steer_count) begin
        fail($sformatf("steering word %05h is not in order among the model's words", received[i]));
      end
      position++;
    end
    if (steer_count > 0 && received.size() == 0) begin
      fail("no steering word was received");
    end

    $display("smoke: %0d cycles compared, %0d words out, %0d of %0d steering words received, %0d errors",
             compared, words_out, received.size(), steer_count, errors);
    if (errors == 0 && compared == cycle_count && words_out > 0) begin
      $display("SMOKE PASS");
    end else begin
      $display("SMOKE FAIL");
      $fatal(1, "smoke test failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    repeat (40) begin
      #(1_000_000_000);
    end
    $fatal(1, "watchdog: the smoke test did not finish");
  end

endmodule
