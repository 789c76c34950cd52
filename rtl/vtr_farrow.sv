// Farrow interpolator for the sixteen lane and channel outputs, with the output port register.
module vtr_farrow #(
  parameter int FARROW_ORDER = 3
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic [511:0] taps,
  input  logic [7:0]   tap_mu,
  input  logic         tap_valid,
  input  logic         tap_start,
  output logic [159:0] interp_data,
  output logic         interp_valid,
  output logic [159:0] out_data,
  output logic         out_valid,
  output logic         out_start
);

  localparam int STAGES = 6;
  localparam int OUTPUTS = 16;

  // VALID AND START
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_start;
  logic [STAGES:1] stage_load;  // incoming valid of each stage

  assign stage_load = {stage_valid[STAGES-1:1], tap_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= stage_load;
    end
  end

  always_ff @(posedge clk) stage_start <= {stage_start[STAGES-1:1], tap_start};

  // STAGE CLOCK GATES
  wire [STAGES-1:0] stage_clk;

  for (genvar s = 1; s <= STAGES; s++) begin : g_stage
    vtr_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_load[s] | rst),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s-1])
    );
  end

  // HORNER PIPELINES
  wire [159:0] stage_sample;

  for (genvar o = 0; o < OUTPUTS; o++) begin : g_output
    vtr_farrow_horner #(
      .ORDER (FARROW_ORDER)
    ) u_horner (
      .stage_clk (stage_clk),
      .taps      (taps[32*o +: 32]),
      .mu        (tap_mu),
      .sample    (stage_sample[10*o +: 10])
    );
  end

  assign interp_data = stage_sample;
  assign interp_valid = stage_valid[STAGES];

  // OUTPUT PORT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_data <= '0;
    end else if (interp_valid) begin
      out_data <= interp_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_start <= 1'b0;
    end else begin
      out_valid <= interp_valid;
      out_start <= interp_valid & stage_start[STAGES];
    end
  end

endmodule
