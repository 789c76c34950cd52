`timescale 1ns/1ps

module vireo_tr_xprop_tb;

  // PORTS
  reg          dsp_clk = 1'b0;
  reg          apb_clk = 1'b0;
  reg          ref_clk = 1'b0;
  reg          dsp_rst_n = 1'b0;
  reg          apb_rst_n = 1'b0;
  reg          ref_rst_n = 1'b0;
  reg  [127:0] in_data;
  reg          in_valid = 1'b0;
  wire [159:0] out_data;
  wire         out_valid;
  wire         out_start;
  reg          apb_psel = 1'b0;
  reg          apb_penable = 1'b0;
  reg          apb_pwrite = 1'b0;
  reg  [11:0]  apb_paddr = 12'h0;
  reg  [31:0]  apb_pwdata = 32'h0;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [19:0]  steer_word;
  wire         steer_req;
  reg          steer_ack = 1'b0;
  wire [7:0]   scan_out;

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
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin #0.311; forever #0.4545 dsp_clk = ~dsp_clk; end
  initial begin #2.373; forever #5.0 apb_clk = ~apb_clk; end
  initial begin #1.129; forever #3.2 ref_clk = ~ref_clk; end

  // CHECKS
  // Control outputs must be known from the end of the reset pulse on, and the
  // data outputs whenever they are valid. out_data holds its last valid word,
  // so it must stay known once it has been valid.
  reg armed = 1'b0;
  reg out_seen = 1'b0;
  integer unknowns = 0;
  integer valid_words = 0;
  integer apb_ends = 0;
  integer requests = 0;

  task report(input [8*40-1:0] what);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= 20) $display("XPROP unknown %0s at %0t ps", what, $time);
    end
  endtask

  always @(negedge dsp_clk) if (armed) begin
    if ((^out_valid) === 1'bx) report("out_valid");
    if (out_valid === 1'b1) begin
      valid_words = valid_words + 1;
      out_seen = 1'b1;
      if ((^out_start) === 1'bx) report("out_start");
    end
    if ((out_valid === 1'b1 || out_seen) && (^out_data) === 1'bx) report("out_data");
  end

  always @(negedge apb_clk) if (armed) begin
    if ((^apb_pready) === 1'bx) report("apb_pready");
    if ((^apb_pslverr) === 1'bx) report("apb_pslverr");
    if (apb_pready === 1'b1 && (^apb_prdata) === 1'bx) report("apb_prdata");
  end

  always @(negedge ref_clk) if (armed) begin
    if ((^steer_req) === 1'bx) report("steer_req");
    if (steer_req === 1'b1 && (^steer_word) === 1'bx) report("steer_word");
  end

  // SYNTHESIZER
  integer ack_wait = 0;
  always @(negedge ref_clk) begin
    if (steer_req === 1'b1 && !steer_ack) begin
      ack_wait = ack_wait + 1;
      if (ack_wait == 3) begin
        steer_ack = 1'b1;
        ack_wait = 0;
        requests = requests + 1;
      end
    end else if (steer_req === 1'b0 && steer_ack) begin
      ack_wait = ack_wait + 1;
      if (ack_wait == 2) begin
        steer_ack = 1'b0;
        ack_wait = 0;
      end
    end
  end

  // TRAFFIC
  // Invalid cycles carry unknown data, which the port register must not take.
  reg traffic = 1'b0;
  integer seed = 7;
  always @(negedge dsp_clk) begin
    if (traffic && ($random(seed) & 7) != 0) begin
      in_valid = 1'b1;
      in_data = {$random(seed), $random(seed), $random(seed), $random(seed)};
    end else begin
      in_valid = 1'b0;
      in_data = 128'bx;
    end
  end
  task apb(input write, input [11:0] address, input [31:0] data);
    integer cycles;
    begin
      @(negedge apb_clk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(negedge apb_clk);
      apb_penable = 1'b1;
      cycles = 0;
      while (apb_pready !== 1'b1 && cycles < 40) begin
        @(negedge apb_clk);
        cycles = cycles + 1;
      end
      if (apb_pready === 1'b1) apb_ends = apb_ends + 1;
      @(negedge apb_clk);
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b0;
    end
  endtask

  integer i;
  initial begin
    in_data = 128'bx;
    repeat (8) @(negedge apb_clk);
    dsp_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    ref_rst_n = 1'b1;
    armed = 1'b1;
    repeat (4) @(negedge apb_clk);
    apb(1'b1, 12'h008, 32'd20);
    apb(1'b1, 12'h00C, 32'h0000_1003);
    apb(1'b1, 12'h010, 32'h0000_0402);
    apb(1'b1, 12'h018, 32'h0000_b2c8);
    apb(1'b1, 12'h004, 32'h0000_000f);
    traffic = 1'b1;
    // The traffic runs for about 24 windows, because the steering filter
    // makes its first update 16 windows after the first word.
    for (i = 0; i < 12; i = i + 1) begin
      apb(1'b0, 12'h040 + 4 * (i % 9), 32'h0);
      repeat (40) @(negedge apb_clk);
    end
    apb(1'b0, 12'h000, 32'h0);
    traffic = 1'b0;
    repeat (10) @(negedge apb_clk);
    $display("XPROP %0d output words, %0d APB transfers, %0d steering transfers", valid_words, apb_ends, requests);
    if (valid_words < 1000 || apb_ends != 18 || requests < 2) begin
      $display("XPROP FAIL: the run did not exercise the outputs");
    end else if (unknowns != 0) begin
      $display("XPROP FAIL: %0d unknown output values", unknowns);
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
