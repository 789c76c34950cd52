// APB3 register slave with its configuration and status crossings to dsp_clk.
module vtr_apb_regs (
  input  logic        apb_clk,
  input  logic        apb_reset,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,

  input  logic        dsp_clk,
  input  logic        dsp_reset,
  output logic        datapath_reset,
  output logic        loop_enable,
  output logic        ff_enable,
  output logic        freq_track,
  output logic        steer_enable,
  output logic [8:0]  depth,
  output logic [3:0]  kp,
  output logic [4:0]  ki,
  output logic [4:0]  skp,
  output logic [4:0]  ski,
  output logic [23:0] delay_init,
  output logic [23:0] tone1_freq,
  output logic [23:0] tone2_freq,
  output logic [2:0]  ga,
  output logic [3:0]  fs,
  output logic [1:0]  tone_freq_load,
  input  logic [23:0] status_delay,
  input  logic [23:0] status_freq,
  input  logic [19:0] status_steer,
  input  logic        status_delay_limit,
  input  logic [31:0] status_amp1,
  input  logic [31:0] status_amp2,
  input  logic [23:0] status_omega1,
  input  logic [23:0] status_omega2,
  input  logic [15:0] status_phase
);

  // ADDRESS MAP
  localparam logic [9:0] ADDRESS_ID          = 10'h000;
  localparam logic [9:0] ADDRESS_CTRL        = 10'h001;
  localparam logic [9:0] ADDRESS_DEPTH       = 10'h002;
  localparam logic [9:0] ADDRESS_LOOP_GAIN   = 10'h003;
  localparam logic [9:0] ADDRESS_STEER_GAIN  = 10'h004;
  localparam logic [9:0] ADDRESS_DELAY_INIT  = 10'h005;
  localparam logic [9:0] ADDRESS_TONE1_FREQ  = 10'h006;
  localparam logic [9:0] ADDRESS_TONE2_FREQ  = 10'h007;
  localparam logic [9:0] ADDRESS_EST_GAIN    = 10'h008;
  localparam logic [9:0] ADDRESS_DELAY       = 10'h010;
  localparam logic [9:0] ADDRESS_FREQ        = 10'h011;
  localparam logic [9:0] ADDRESS_STEER       = 10'h012;
  localparam logic [9:0] ADDRESS_FLAGS       = 10'h013;
  localparam logic [9:0] ADDRESS_TONE1_AMP   = 10'h014;
  localparam logic [9:0] ADDRESS_TONE2_AMP   = 10'h015;
  localparam logic [9:0] ADDRESS_TONE1_OMEGA = 10'h016;
  localparam logic [9:0] ADDRESS_TONE2_OMEGA = 10'h017;
  localparam logic [9:0] ADDRESS_PHASE       = 10'h018;

  localparam logic [31:0] BLOCK_ID = 32'h5654_5201;

  typedef enum logic [2:0] {
    IDLE,
    CONFIG_WAIT,
    CONFIG_SENT,
    STATUS_WAIT,
    STATUS_SENT
  } access_state_t;

  // CONFIGURATION BANK
  logic [3:0]  ctrl_value;
  logic [8:0]  depth_value;
  logic [3:0]  kp_value;
  logic [4:0]  ki_value;
  logic [4:0]  skp_value;
  logic [4:0]  ski_value;
  logic [23:0] delay_init_value;
  logic [23:0] tone1_freq_value;
  logic [23:0] tone2_freq_value;
  logic [2:0]  ga_value;
  logic [3:0]  fs_value;
  logic [1:0]  tone_load_value;                  // the transfer carries a TONEn_FREQ write
  logic        reload_value;                     // the transfer can end a dsp reset

  // CROSSING LEVELS
  logic        config_request;
  logic        config_acknowledge;
  logic        config_acknowledge_apb;
  logic        reload_request;
  logic        reload_apb;
  logic        status_request;
  logic        status_acknowledge;
  logic        status_acknowledge_apb;

  // STATUS SNAPSHOT
  logic        snapshot_valid;
  logic [23:0] snapshot_delay;
  logic [23:0] snapshot_freq;
  logic [19:0] snapshot_steer;
  logic        snapshot_delay_limit;
  logic [31:0] snapshot_amp1;
  logic [31:0] snapshot_amp2;
  logic [23:0] snapshot_omega1;
  logic [23:0] snapshot_omega2;
  logic [15:0] snapshot_phase;

  // ================================================================
  // APB DOMAIN
  // ================================================================

  // ADDRESS DECODE
  logic [9:0] word_address;
  logic       address_id;
  logic       address_config;
  logic       address_status;

  assign word_address = apb_paddr[11:2];
  assign address_id = word_address == ADDRESS_ID;
  assign address_config = word_address >= ADDRESS_CTRL && word_address <= ADDRESS_EST_GAIN;
  assign address_status = word_address >= ADDRESS_DELAY && word_address <= ADDRESS_PHASE;

  // ACKNOWLEDGE SYNCHRONIZERS
  vtr_sync_cell u_config_acknowledge_sync (
    .clk(apb_clk),
    .d(config_acknowledge),
    .q(config_acknowledge_apb)
  );

  vtr_sync_cell u_reload_sync (
    .clk(apb_clk),
    .d(reload_request),
    .q(reload_apb)
  );

  vtr_sync_cell u_status_acknowledge_sync (
    .clk(apb_clk),
    .d(status_acknowledge),
    .q(status_acknowledge_apb)
  );

  // TRANSFER CONTROL
  access_state_t state;
  logic          boot;                         // reset values not yet sent
  logic          reset_ended;                  // first cycle after the APB reset
  logic          config_pending;
  logic          status_pending;
  logic          new_access;
  logic          write_config;
  logic          read_status;
  logic          config_start;
  logic          bank_write;
  logic          status_start;
  logic          config_done;
  logic          status_done;
  logic          status_error;

  assign config_pending = config_request != config_acknowledge_apb;
  assign status_pending = status_request != status_acknowledge_apb;

  // An access starts in its setup phase. In the first cycle after an APB
  // reset an access phase that is already running is taken up as well.
  assign new_access = !apb_reset && state == IDLE && apb_psel && !apb_pready && (!apb_penable || reset_ended);
  assign write_config = (new_access && apb_pwrite && address_config) || state == CONFIG_WAIT;
  assign read_status = new_access && !apb_pwrite && address_status && !reload_apb;

  // One transfer serves a write, a reload request and the reset values at once.
  assign config_start = !apb_reset && !config_pending && (write_config || reload_apb || boot);
  assign bank_write = config_start && write_config;
  assign status_start = !apb_reset && !status_pending && (read_status || state == STATUS_WAIT);
  assign config_done = state == CONFIG_SENT && !config_pending;
  assign status_done = state == STATUS_SENT && !status_pending;

  // A snapshot that the dsp side could not take comes back marked invalid.
  assign status_error = reload_apb || !snapshot_valid;

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (write_config && config_start) begin
            state <= CONFIG_SENT;
          end else if (write_config) begin
            state <= CONFIG_WAIT;
          end else if (read_status && status_start) begin
            state <= STATUS_SENT;
          end else if (read_status) begin
            state <= STATUS_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (config_start) begin
            state <= CONFIG_SENT;
          end
        end
        CONFIG_SENT: begin
          if (config_done) begin
            state <= IDLE;
          end
        end
        STATUS_WAIT: begin
          if (status_start) begin
            state <= STATUS_SENT;
          end
        end
        STATUS_SENT: begin
          if (status_done) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge apb_clk) begin
    reset_ended <= apb_reset;
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      boot <= 1'b1;
    end else if (config_start) begin
      boot <= 1'b0;
    end
  end

  // REQUEST LEVELS
  // A reset that lowers a high request starts one more transfer of the held
  // word. The dsp side answers every change within three dsp_clk edges, well
  // inside one apb_clk cycle, so that transfer repeats values it already holds.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      config_request <= 1'b0;
    end else if (config_start) begin
      config_request <= !config_request;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      status_request <= 1'b0;
    end else if (status_start) begin
      status_request <= !status_request;
    end
  end

  // The tone and reload flags clear at the edge that lowers the request, so
  // the transfer made by a reset never repeats a tone load and never ends a
  // dsp reset. After power-up that transfer carries a bank that has not yet
  // taken its reset values.
  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      tone_load_value <= 2'b00;
      reload_value <= 1'b0;
    end else if (config_start) begin
      tone_load_value[0] <= bank_write && word_address == ADDRESS_TONE1_FREQ;
      tone_load_value[1] <= bank_write && word_address == ADDRESS_TONE2_FREQ;
      reload_value <= 1'b1;
    end
  end

  // BANK REGISTERS
  // The bank keeps its contents through a reset while the request is high
  // or a transfer is pending, because the dsp side may be loading it. The
  // reset values then follow with the first transfer after the reset.
  logic bank_clk;
  logic bank_enable;
  logic load_defaults;

  assign bank_enable = bank_write || boot || apb_reset;
  assign load_defaults = (apb_reset || boot) && !config_pending && !config_request;

  vtr_clock_gate u_bank_gate (
    .clk(apb_clk),
    .enable(bank_enable),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (load_defaults) begin
      ctrl_value <= 4'h0;
      depth_value <= 9'd300;
      kp_value <= 4'd8;
      ki_value <= 5'd16;
      skp_value <= 5'd8;
      ski_value <= 5'd12;
      delay_init_value <= 24'h600000;
      tone1_freq_value <= 24'h000000;
      tone2_freq_value <= 24'h000000;
      ga_value <= 3'd1;
      fs_value <= 4'd4;
    end
    if (bank_write) begin
      case (word_address)
        ADDRESS_CTRL: begin
          ctrl_value <= apb_pwdata[3:0];
        end
        ADDRESS_DEPTH: begin
          depth_value <= apb_pwdata[8:0];
        end
        ADDRESS_LOOP_GAIN: begin
          kp_value <= apb_pwdata[3:0];
          ki_value <= apb_pwdata[12:8];
        end
        ADDRESS_STEER_GAIN: begin
          skp_value <= apb_pwdata[4:0];
          ski_value <= apb_pwdata[12:8];
        end
        ADDRESS_DELAY_INIT: begin
          delay_init_value <= apb_pwdata[23:0];
        end
        ADDRESS_TONE1_FREQ: begin
          tone1_freq_value <= apb_pwdata[23:0];
        end
        ADDRESS_TONE2_FREQ: begin
          tone2_freq_value <= apb_pwdata[23:0];
        end
        ADDRESS_EST_GAIN: begin
          ga_value <= apb_pwdata[2:0];
          fs_value <= apb_pwdata[11:8];
        end
        default: begin
        end
      endcase
    end
  end

  // READ MULTIPLEXERS
  logic [31:0] register_value;
  logic [31:0] snapshot_value;

  always_comb begin
    case (word_address)
      ADDRESS_ID:         register_value = BLOCK_ID;
      ADDRESS_CTRL:       register_value = {28'd0, ctrl_value};
      ADDRESS_DEPTH:      register_value = {23'd0, depth_value};
      ADDRESS_LOOP_GAIN:  register_value = {19'd0, ki_value, 4'd0, kp_value};
      ADDRESS_STEER_GAIN: register_value = {19'd0, ski_value, 3'd0, skp_value};
      ADDRESS_DELAY_INIT: register_value = {8'd0, delay_init_value};
      ADDRESS_TONE1_FREQ: register_value = {8'd0, tone1_freq_value};
      ADDRESS_TONE2_FREQ: register_value = {8'd0, tone2_freq_value};
      ADDRESS_EST_GAIN:   register_value = {20'd0, fs_value, 5'd0, ga_value};
      default:            register_value = 32'd0;
    endcase
  end

  always_comb begin
    case (word_address)
      ADDRESS_DELAY:       snapshot_value = {8'd0, snapshot_delay};
      ADDRESS_FREQ:        snapshot_value = {8'd0, snapshot_freq};
      ADDRESS_STEER:       snapshot_value = {12'd0, snapshot_steer};
      ADDRESS_FLAGS:       snapshot_value = {31'd0, snapshot_delay_limit};
      ADDRESS_TONE1_AMP:   snapshot_value = snapshot_amp1;
      ADDRESS_TONE2_AMP:   snapshot_value = snapshot_amp2;
      ADDRESS_TONE1_OMEGA: snapshot_value = {8'd0, snapshot_omega1};
      ADDRESS_TONE2_OMEGA: snapshot_value = {8'd0, snapshot_omega2};
      ADDRESS_PHASE:       snapshot_value = {16'd0, snapshot_phase};
      default:             snapshot_value = 32'd0;
    endcase
  end

  // RESPONSE
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_data;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_data = 32'd0;
    if (new_access) begin
      if (apb_pwrite) begin
        if (!address_config) begin
          respond = 1'b1;
          respond_error = 1'b1;
        end
      end else if (address_id || address_config) begin
        respond = 1'b1;
        respond_data = register_value;
      end else if (!address_status || reload_apb) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end
    end
    if (config_done) begin
      respond = 1'b1;
    end
    if (status_done) begin
      respond = 1'b1;
      respond_error = status_error;
      if (!status_error) begin
        respond_data = snapshot_value;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= respond;
      apb_pslverr <= respond_error;
      apb_prdata <= respond_data;
    end
  end

  // ================================================================
  // DSP DOMAIN
  // ================================================================

  // CONFIGURATION RECEIVER
  logic config_request_dsp;
  logic config_load;
  logic reload_hold;

  vtr_sync_cell u_config_request_sync (
    .clk(dsp_clk),
    .d(config_request),
    .q(config_request_dsp)
  );

  // The acknowledge follows its synchronizer in every cycle. In reset that
  // swallows a transfer, and out of reset it answers the load.
  always_ff @(posedge dsp_clk) begin
    config_acknowledge <= config_request_dsp;
  end

  assign config_load = !dsp_reset && config_request_dsp != config_acknowledge;

  always_ff @(posedge dsp_clk) begin
    if (config_load) begin
      loop_enable <= ctrl_value[0];
      ff_enable <= ctrl_value[1];
      freq_track <= ctrl_value[2];
      steer_enable <= ctrl_value[3];
      depth <= depth_value;
      kp <= kp_value;
      ki <= ki_value;
      skp <= skp_value;
      ski <= ski_value;
      delay_init <= delay_init_value;
      tone1_freq <= tone1_freq_value;
      tone2_freq <= tone2_freq_value;
      ga <= ga_value;
      fs <= fs_value;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (config_load) begin
      tone_freq_load <= tone_load_value;
    end else begin
      tone_freq_load <= 2'b00;
    end
  end

  // RELOAD AND DATAPATH RESET
  // A reload ends the dsp reset only once the APB domain has been seen out of
  // reset for RELOAD_HOLD edges in a row since the dsp reset, and a reload
  // that loads earlier waits for that. At power-up the APB domain can send
  // random values with the reload flag set before its own reset takes hold,
  // and that reset then reaches this side within those edges.
  localparam logic [4:0] RELOAD_HOLD = 5'd24;

  logic       apb_reset_dsp;
  logic [4:0] apb_quiet;                       // edges without the APB reset, up to RELOAD_HOLD
  logic       reload_loaded;                   // a reload waits for apb_quiet
  logic       reload_done;

  vtr_sync_cell u_apb_reset_dsp_sync (
    .clk(dsp_clk),
    .d(apb_reset),
    .q(apb_reset_dsp)
  );

  always_ff @(posedge dsp_clk) begin
    if (dsp_reset || apb_reset_dsp) begin
      apb_quiet <= '0;
    end else if (apb_quiet != RELOAD_HOLD) begin
      apb_quiet <= apb_quiet + 5'd1;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (dsp_reset || apb_reset_dsp || !reload_request) begin
      reload_loaded <= 1'b0;
    end else if (config_load && reload_value) begin
      reload_loaded <= 1'b1;
    end
  end

  assign reload_done = !apb_reset_dsp && apb_quiet == RELOAD_HOLD && (reload_loaded || (config_load && reload_value));

  // The datapath stays in reset for one edge after the reload, so that units
  // which take configuration values in reset see the loaded ones.
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      reload_request <= 1'b1;
    end else if (reload_done) begin
      reload_request <= 1'b0;
    end
  end

  always_ff @(posedge dsp_clk) begin
    reload_hold <= dsp_reset || reload_request;
  end

  assign datapath_reset = dsp_reset || reload_hold;

  // STATUS SNAPSHOT
  logic status_request_dsp;
  logic snapshot_take;

  vtr_sync_cell u_status_request_sync (
    .clk(dsp_clk),
    .d(status_request),
    .q(status_request_dsp)
  );

  always_ff @(posedge dsp_clk) begin
    status_acknowledge <= status_request_dsp;
  end

  assign snapshot_take = status_request_dsp != status_acknowledge;

  always_ff @(posedge dsp_clk) begin
    if (snapshot_take) begin
      snapshot_valid <= !(dsp_reset || reload_request);
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (snapshot_take && !dsp_reset) begin
      snapshot_delay <= status_delay;
      snapshot_freq <= status_freq;
      snapshot_steer <= status_steer;
      snapshot_delay_limit <= status_delay_limit;
      snapshot_amp1 <= status_amp1;
      snapshot_amp2 <= status_amp2;
      snapshot_omega1 <= status_omega1;
      snapshot_omega2 <= status_omega2;
      snapshot_phase <= status_phase;
    end
  end

endmodule
