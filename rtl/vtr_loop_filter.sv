// PI loop filter, fractional-delay accumulator and steering filter.
module vtr_loop_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic [15:0] error,
  input  logic        error_valid,
  input  logic        read_valid,
  input  logic [23:0] ff_delay,
  input  logic [9:0]  write_index,
  input  logic        loop_enable,
  input  logic        steer_enable,
  input  logic [3:0]  kp,
  input  logic [4:0]  ki,
  input  logic [4:0]  skp,
  input  logic [4:0]  ski,
  input  logic [23:0] delay_init,
  output logic [2:0]  dist_k,
  output logic [7:0]  dist_mu,
  output logic [23:0] status_delay,
  output logic [23:0] status_freq,
  output logic        delay_limit,
  output logic [19:0] steer_word,
  output logic        steer_valid
);

  localparam logic signed [25:0] DELAY_MAX = 26'sd12582911;      // 6 * 2^21 - 1
  localparam logic signed [24:0] DELAY_MIDDLE = 25'sd6291456;    // 3 * 2^21
  localparam logic signed [23:0] WORD_MAX = 24'sh7fffff;
  localparam logic signed [23:0] WORD_MIN = -24'sh800000;

  function automatic logic signed [23:0] saturate_word(input logic signed [24:0] value);
    if (value > 25'(WORD_MAX)) begin
      return WORD_MAX;
    end else if (value < 25'(WORD_MIN)) begin
      return WORD_MIN;
    end else begin
      return value[23:0];
    end
  endfunction

  function automatic logic [23:0] clamp_delay(input logic signed [25:0] value);
    if (value < 0) begin
      return '0;
    end else if (value > DELAY_MAX) begin
      return DELAY_MAX[23:0];
    end else begin
      return value[23:0];
    end
  endfunction

  // L1 GAIN SHIFTS
  // The integral step is rounded: the error is shifted by one bit less, and the
  // last bit shifted out is added back before the final halving.
  logic signed [23:0] error_scaled;
  logic signed [24:0] integral_half;
  logic signed [24:0] integral_rounded;
  logic signed [23:0] proportional;
  logic signed [23:0] integral_step;
  logic [1:0]         stage_valid;

  assign error_scaled = {error, 8'd0};
  assign integral_half = $signed({error_scaled, 1'b0}) >>> ki;
  assign integral_rounded = (integral_half + 25'sd1) >>> 1;

  always_ff @(posedge clk) begin
    if (rst) begin
      proportional <= '0;
      integral_step <= '0;
    end else if (error_valid) begin
      proportional <= error_scaled >>> kp;
      integral_step <= integral_rounded[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[0], error_valid};
    end
  end

  // L2 INTEGRATOR
  // Anti-windup: while the last accumulator update was clamped at one end, a
  // step toward that end is dropped, and a step away from it is taken.
  logic               integrator_clk;
  logic               integrator_hold;
  logic               clamp_high;
  logic               clamp_low;
  logic signed [23:0] integrator;
  logic signed [23:0] proportional_delayed;

  assign integrator_hold = (clamp_high && integral_step > 0) || (clamp_low && integral_step < 0);

  vtr_clock_gate u_integrator_gate (
    .clk(clk),
    .enable(stage_valid[0] | ~loop_enable | rst),
    .test_enable(scan_en),
    .gated_clk(integrator_clk)
  );

  always_ff @(posedge integrator_clk) begin
    if (rst || !loop_enable) begin
      integrator <= '0;
    end else if (!integrator_hold) begin
      integrator <= saturate_word(25'(integrator) + 25'(integral_step));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      proportional_delayed <= '0;
    end else if (stage_valid[0]) begin
      proportional_delayed <= proportional;
    end
  end

  // L3 FREQUENCY WORD
  logic signed [23:0] frequency;

  always_ff @(posedge clk) begin
    if (rst || !loop_enable) begin
      frequency <= '0;
    end else if (stage_valid[1]) begin
      frequency <= saturate_word(25'(proportional_delayed) + 25'(integrator));
    end
  end

  // PRE-ADD
  // The feedforward term is added here, one cycle ahead of the accumulator, so
  // that the accumulator recursion holds a single adder and the clamp.
  logic signed [23:0] frequency_copy;
  logic signed [24:0] frequency_ff;

  always_ff @(posedge clk) begin
    if (rst) begin
      frequency_copy <= '0;
      frequency_ff <= '0;
    end else begin
      frequency_copy <= frequency;
      frequency_ff <= 25'(frequency) + 25'($signed(ff_delay));
    end
  end

  // ACCUMULATOR
  logic [23:0]        delay;
  logic [10:0]        distribution;            // k and M of d
  logic signed [25:0] delay_sum;
  logic signed [25:0] distribution_sum;
  logic [23:0]        delay_next;
  logic [23:0]        distribution_next;
  logic               delay_clamped;
  logic               distribution_clamped;

  assign delay_sum = $signed({2'b00, delay}) + 26'(frequency_copy);
  assign distribution_sum = $signed({2'b00, delay}) + 26'(frequency_ff);
  assign delay_next = clamp_delay(delay_sum);
  assign distribution_next = clamp_delay(distribution_sum);
  assign delay_clamped = (delay_sum < 0) || (delay_sum > DELAY_MAX);
  assign distribution_clamped = (distribution_sum < 0) || (distribution_sum > DELAY_MAX);

  always_ff @(posedge clk) begin
    if (rst || !loop_enable) begin
      delay <= delay_init;
    end else if (read_valid) begin
      delay <= delay_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distribution <= '0;
    end else if (read_valid) begin
      distribution <= distribution_next[23:13];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || !loop_enable) begin
      clamp_high <= 1'b0;
      clamp_low <= 1'b0;
    end else if (read_valid) begin
      clamp_high <= delay_sum > DELAY_MAX;
      clamp_low <= delay_sum < 0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      delay_limit <= 1'b0;
    end else if (read_valid && (distribution_clamped || (loop_enable && delay_clamped))) begin
      delay_limit <= 1'b1;
    end
  end

  // DISTRIBUTION
  logic distribution_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      distribution_valid <= 1'b0;
    end else begin
      distribution_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dist_k <= '0;
      dist_mu <= '0;
    end else if (distribution_valid) begin
      dist_k <= distribution[10:8];
      dist_mu <= distribution[7:0];
    end
  end

  assign status_delay = delay;
  assign status_freq = integrator;

  // STEERING
  // One update per window, in the cycle after the write counter passes from 255
  // to 0, so the idle counter before the first word starts none. The update
  // takes four stages: distance, shifts, integral, word.
  logic               last_position;
  logic               steer_event;
  logic [2:0]         steer_stage;
  logic signed [24:0] distance;
  logic signed [24:0] distance_integral;
  logic signed [24:0] distance_proportional;
  logic signed [31:0] steer_sum;
  logic signed [32:0] steer_sum_next;
  logic signed [33:0] steer_total;
  logic signed [33:0] steer_shifted;

  assign steer_event = (write_index[7:0] == 8'd0) && last_position;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_position <= 1'b0;
      steer_stage <= '0;
    end else begin
      last_position <= (write_index[7:0] == 8'hff);
      steer_stage <= {steer_stage[1:0], steer_event};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distance <= '0;
    end else if (steer_event) begin
      distance <= $signed({1'b0, delay}) - DELAY_MIDDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      distance_integral <= '0;
      distance_proportional <= '0;
    end else if (steer_stage[0]) begin
      distance_integral <= distance >>> ski;
      distance_proportional <= distance >>> skp;
    end
  end

  assign steer_sum_next = 33'(steer_sum) + 33'(distance_integral);

  always_ff @(posedge clk) begin
    if (rst || !steer_enable) begin
      steer_sum <= '0;
    end else if (steer_stage[1]) begin
      if (steer_sum_next > 33'sh07fffffff) begin
        steer_sum <= 32'sh7fffffff;
      end else if (steer_sum_next < -33'sh080000000) begin
        steer_sum <= -32'sh80000000;
      end else begin
        steer_sum <= steer_sum_next[31:0];
      end
    end
  end

  assign steer_total = -34'(distance_proportional) - 34'(steer_sum);
  assign steer_shifted = steer_total >>> 8;

  always_ff @(posedge clk) begin
    if (rst || !steer_enable) begin
      steer_word <= '0;
    end else if (steer_stage[2]) begin
      if (steer_shifted > 34'sh7ffff) begin
        steer_word <= 20'h7ffff;
      end else if (steer_shifted < -34'sh80000) begin
        steer_word <= 20'h80000;
      end else begin
        steer_word <= steer_shifted[19:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      steer_valid <= 1'b0;
    end else begin
      steer_valid <= steer_stage[2];
    end
  end

endmodule
