// Vireo-TR timing recovery for one digital subcarrier.
module vireo_tr #(
  parameter int FARROW_ORDER = 2
) (
  input  logic         dsp_clk,
  input  logic         dsp_rst_n,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [159:0] out_data,
  output logic         out_valid,
  output logic         out_start,

  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         ref_clk,
  input  logic         ref_rst_n,
  output logic [19:0]  steer_word,
  output logic         steer_req,
  input  logic         steer_ack,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESETS
  logic dsp_reset;
  logic apb_reset;
  logic ref_reset;
  logic datapath_reset;                        // dsp reset until the shadows are loaded

  vtr_reset_sync u_dsp_reset_sync (
    .clk(dsp_clk),
    .rst_n(dsp_rst_n),
    .test_mode(test_mode),
    .rst(dsp_reset)
  );

  vtr_reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .test_mode(test_mode),
    .rst(apb_reset)
  );

  vtr_reset_sync u_ref_reset_sync (
    .clk(ref_clk),
    .rst_n(ref_rst_n),
    .test_mode(test_mode),
    .rst(ref_reset)
  );

  // CONFIGURATION SHADOWS
  logic        loop_enable;
  logic        ff_enable;
  logic        freq_track;
  logic        steer_enable;
  logic [8:0]  depth;
  logic [3:0]  kp;
  logic [4:0]  ki;
  logic [4:0]  skp;
  logic [4:0]  ski;
  logic [23:0] delay_init;
  logic [23:0] tone1_freq;
  logic [23:0] tone2_freq;
  logic [2:0]  ga;
  logic [3:0]  fs;
  logic [1:0]  tone_freq_load;

  // INPUT STAGE
  logic [127:0] port_data;
  logic         port_valid;
  logic [9:0]   port_index;
  logic [127:0] write_data;
  logic         write_valid;
  logic [9:0]   write_index;

  vtr_input_stage u_input_stage (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .in_data(in_data),
    .in_valid(in_valid),
    .port_data(port_data),
    .port_valid(port_valid),
    .port_index(port_index),
    .write_data(write_data),
    .write_valid(write_valid),
    .write_index(write_index)
  );

  // DELAY LINE
  logic [2:0]   dist_k;
  logic [7:0]   dist_mu;
  logic [9:0]   read_index;
  logic         read_valid;
  logic [511:0] taps;
  logic [7:0]   tap_mu;
  logic         tap_valid;
  logic         tap_start;

  vtr_delay_line u_delay_line (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .scan_en(scan_en),
    .write_data(write_data),
    .write_valid(write_valid),
    .write_index(write_index),
    .port_index(port_index),
    .depth(depth),
    .dist_k(dist_k),
    .dist_mu(dist_mu),
    .read_index(read_index),
    .read_valid(read_valid),
    .taps(taps),
    .tap_mu(tap_mu),
    .tap_valid(tap_valid),
    .tap_start(tap_start)
  );

  // INTERPOLATOR
  logic [159:0] interp_data;
  logic         interp_valid;

  vtr_farrow #(
    .FARROW_ORDER(FARROW_ORDER)
  ) u_farrow (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .scan_en(scan_en),
    .taps(taps),
    .tap_mu(tap_mu),
    .tap_valid(tap_valid),
    .tap_start(tap_start),
    .interp_data(interp_data),
    .interp_valid(interp_valid),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_start(out_start)
  );

  // TIMING-ERROR DETECTORS
  logic [63:0] ahead_record;
  logic [15:0] ahead_error;
  logic        ahead_valid;
  logic [9:0]  ahead_index;
  logic [63:0] loop_record;
  logic [15:0] loop_error;
  logic        loop_error_valid;
  logic [9:0]  loop_index;

  vtr_timing_detector #(
    .WIDTH(8),
    .ERROR_OUTPUT(1'b0)
  ) u_ted_ahead (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .scan_en(scan_en),
    .data(port_data),
    .valid(port_valid),
    .index(port_index),
    .record(ahead_record),
    .error(ahead_error),
    .out_valid(ahead_valid),
    .out_index(ahead_index)
  );

  // The loop detector needs no word index, because only its error is used.
  vtr_timing_detector #(
    .WIDTH(10),
    .RECORD_OUTPUT(1'b0)
  ) u_ted_loop (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .scan_en(scan_en),
    .data(interp_data),
    .valid(interp_valid),
    .index(10'd0),
    .record(loop_record),
    .error(loop_error),
    .out_valid(loop_error_valid),
    .out_index(loop_index)
  );

  // LOOP FILTER
  logic [23:0] ff_delay;
  logic [23:0] status_delay;
  logic [23:0] status_freq;
  logic        delay_limit;
  logic [19:0] steer_update;
  logic        steer_update_valid;

  vtr_loop_filter u_loop_filter (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .scan_en(scan_en),
    .error(loop_error),
    .error_valid(loop_error_valid),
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
    .steer_word(steer_update),
    .steer_valid(steer_update_valid)
  );

  // JITTER ESTIMATOR
  logic [31:0] amp1;
  logic [31:0] amp2;
  logic [23:0] omega1;
  logic [23:0] omega2;
  logic [15:0] phase;

  vtr_jitter_estimator u_jitter_estimator (
    .clk(dsp_clk),
    .rst(datapath_reset),
    .scan_en(scan_en),
    .record(ahead_record),
    .record_valid(ahead_valid),
    .record_index(ahead_index),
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

  // APB REGISTERS
  vtr_apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_reset(apb_reset),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .dsp_clk(dsp_clk),
    .dsp_reset(dsp_reset),
    .datapath_reset(datapath_reset),
    .loop_enable(loop_enable),
    .ff_enable(ff_enable),
    .freq_track(freq_track),
    .steer_enable(steer_enable),
    .depth(depth),
    .kp(kp),
    .ki(ki),
    .skp(skp),
    .ski(ski),
    .delay_init(delay_init),
    .tone1_freq(tone1_freq),
    .tone2_freq(tone2_freq),
    .ga(ga),
    .fs(fs),
    .tone_freq_load(tone_freq_load),
    .status_delay(status_delay),
    .status_freq(status_freq),
    .status_steer(steer_update),
    .status_delay_limit(delay_limit),
    .status_amp1(amp1),
    .status_amp2(amp2),
    .status_omega1(omega1),
    .status_omega2(omega2),
    .status_phase(phase)
  );

  // STEERING
  vtr_steer_sync u_steer_sync (
    .dsp_clk(dsp_clk),
    .dsp_reset(datapath_reset),
    .word(steer_update),
    .word_valid(steer_update_valid),
    .ref_clk(ref_clk),
    .ref_reset(ref_reset),
    .steer_ack(steer_ack),
    .steer_word(steer_word),
    .steer_req(steer_req)
  );

  // SCAN
  // The chains are stitched after placement, which drives scan_out and reads scan_in.
  assign scan_out = 8'd0;

endmodule
