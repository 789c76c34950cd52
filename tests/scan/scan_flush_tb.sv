`timescale 1ns/1ps

module scan_flush_tb;

  // CLOCKS
  // Each clock runs at its own period, so a flop that shifts on another
  // domain's clock shows as a slip in its chain.
  localparam realtime DSP_PERIOD = 10.0;
  localparam realtime APB_PERIOD = 12.0;
  localparam realtime REF_PERIOD = 14.0;
  localparam int CHAINS = 8;
  localparam int MAX_SAMPLES = 8192;

  reg dsp_clk = 1'b0;
  reg apb_clk = 1'b0;
  reg ref_clk = 1'b0;

  always #(DSP_PERIOD / 2) dsp_clk = ~dsp_clk;
  always #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  always #(REF_PERIOD / 2) ref_clk = ~ref_clk;

  // PORTS
  reg  [7:0]   scan_in = 8'h0;
  wire [7:0]   scan_out;
  wire [159:0] out_data;
  wire         out_valid;
  wire         out_start;
  wire [31:0]  apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire [19:0]  steer_word;
  wire         steer_req;

  vireo_tr dut (
    .dsp_clk     (dsp_clk),
    .apb_clk     (apb_clk),
    .ref_clk     (ref_clk),
    .dsp_rst_n   (1'b1),
    .apb_rst_n   (1'b1),
    .ref_rst_n   (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .in_data     (128'h0),
    .in_valid    (1'b0),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_start   (out_start),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'h0),
    .apb_pwdata  (32'h0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .steer_word  (steer_word),
    .steer_req   (steer_req),
    .steer_ack   (1'b0)
  );

  // SHIFT
  // On each falling edge of its clock a chain's scan_out is sampled and its
  // scan_in takes the next pattern bit, so scan_out at sample t carries the
  // scan_in of sample t minus the chain length. The pattern toggles on about
  // one sample in eight, at random. A fully random pattern toggles half the
  // flops every cycle, and the datapath activity that follows makes the
  // flush about three times slower.
  reg [7:0] in_bits  [CHAINS][MAX_SAMPLES];
  reg [7:0] out_bits [CHAINS][MAX_SAMPLES];
  int samples [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clock = chain < 6 ? dsp_clk : chain == 6 ? apb_clk : ref_clk;
    reg [30:0] lfsr = 31'h2545f491 ^ (chain * 31'h0f1e2d3);

    initial samples[chain] = 0;

    always @(negedge shift_clock) begin
      if (samples[chain] < MAX_SAMPLES) begin
        out_bits[chain][samples[chain]] = scan_out[chain] === 1'b0 ? "0" : scan_out[chain] === 1'b1 ? "1" : "x";
        if (lfsr[2:0] == 3'd0) scan_in[chain] = ~scan_in[chain];
        in_bits[chain][samples[chain]] = scan_in[chain] ? "1" : "0";
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        samples[chain] = samples[chain] + 1;
      end
    end
  end

  // RECORD
  // The bit streams go to the log for the checker, one line per chain and
  // direction.
  int dsp_cycles;
  integer record_chain;
  integer index;

  initial begin
    if (!$value$plusargs("dsp_cycles=%d", dsp_cycles)) begin
      $display("FLUSH ERROR no +dsp_cycles");
      $finish;
    end
    if (dsp_cycles >= MAX_SAMPLES) begin
      $display("FLUSH ERROR +dsp_cycles=%0d is over %0d", dsp_cycles, MAX_SAMPLES - 1);
      $finish;
    end
    #(dsp_cycles * DSP_PERIOD + DSP_PERIOD / 4);
    for (record_chain = 0; record_chain < CHAINS; record_chain = record_chain + 1) begin
      $write("FLUSH IN %0d ", record_chain);
      for (index = 0; index < samples[record_chain]; index = index + 1) $write("%s", in_bits[record_chain][index]);
      $write("\nFLUSH OUT %0d ", record_chain);
      for (index = 0; index < samples[record_chain]; index = index + 1) $write("%s", out_bits[record_chain][index]);
      $write("\n");
    end
    $display("FLUSH DONE");
    $finish;
  end

endmodule
