// Steering word crossing from dsp_clk to the four-phase handshake on ref_clk.
module vtr_steer_sync (
  input  logic        dsp_clk,
  input  logic        dsp_reset,
  input  logic [19:0] word,                    // held by the source until its next strobe
  input  logic        word_valid,

  input  logic        ref_clk,
  input  logic        ref_reset,
  input  logic        steer_ack,
  output logic [19:0] steer_word,
  output logic        steer_req
);

  typedef enum logic [1:0] {
    IDLE,
    RAISE,
    WAIT_ACK_HIGH,
    WAIT_ACK_LOW
  } handshake_state_t;

  logic        send_request;
  logic        ref_acknowledge;
  logic [19:0] held_word;

  // ================================================================
  // DSP DOMAIN
  // ================================================================

  logic acknowledge_dsp;
  logic transfer_pending;
  logic word_waiting;                          // a newer word waits for the transfer to end
  logic send;

  vtr_sync_cell u_acknowledge_sync (
    .clk(dsp_clk),
    .d(ref_acknowledge),
    .q(acknowledge_dsp)
  );

  assign transfer_pending = send_request != acknowledge_dsp;
  assign send = !dsp_reset && !transfer_pending && (word_valid || word_waiting);

  // The held word has no reset and changes only with a new request, so a
  // transfer made or cancelled by a dsp reset carries the last word sent.
  always_ff @(posedge dsp_clk) begin
    if (send) begin
      held_word <= word;
    end
  end

  // A dsp reset lowers the request. That cancels a transfer raised from
  // level 0 and repeats the last one after a rest at level 1.
  always_ff @(posedge dsp_clk) begin
    if (dsp_reset) begin
      send_request <= 1'b0;
    end else if (send) begin
      send_request <= !send_request;
    end
  end

  always_ff @(posedge dsp_clk) begin
    if (dsp_reset || send) begin
      word_waiting <= 1'b0;
    end else if (word_valid) begin
      word_waiting <= 1'b1;
    end
  end

  // ================================================================
  // REF DOMAIN
  // ================================================================

  handshake_state_t state;
  logic             request_ref;
  logic             ack_sampled;
  logic             transfer_seen;
  logic             load_word;

  vtr_sync_cell u_request_sync (
    .clk(ref_clk),
    .d(send_request),
    .q(request_ref)
  );

  // PORT REGISTER
  always_ff @(posedge ref_clk) begin
    ack_sampled <= steer_ack;
  end

  assign transfer_seen = request_ref != ref_acknowledge;
  assign load_word = !ref_reset && state == IDLE && transfer_seen && !ack_sampled;

  // HANDSHAKE
  // In reset the acknowledge follows its synchronizer, so a transfer that
  // the reset interrupts counts as done and the next update sends anew.
  always_ff @(posedge ref_clk) begin
    if (ref_reset) begin
      state <= IDLE;
      steer_req <= 1'b0;
      ref_acknowledge <= request_ref;
    end else begin
      case (state)
        IDLE: begin
          if (load_word) begin
            state <= RAISE;
          end
        end
        RAISE: begin
          steer_req <= 1'b1;
          state <= WAIT_ACK_HIGH;
        end
        WAIT_ACK_HIGH: begin
          if (ack_sampled) begin
            steer_req <= 1'b0;
            state <= WAIT_ACK_LOW;
          end
        end
        WAIT_ACK_LOW: begin
          if (!ack_sampled) begin
            ref_acknowledge <= request_ref;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ref_clk) begin
    if (load_word) begin
      steer_word <= held_word;
    end
  end

endmodule
