// One Farrow output, evaluated in Horner form over six pipeline stages.
module vtr_farrow_horner #(
  parameter int ORDER = 3
) (
  input  logic [5:0]  stage_clk,  // bit s-1 clocks stage s
  input  logic [31:0] taps,
  input  logic [7:0]  mu,
  output logic [9:0]  sample
);

  localparam int STAGES = 6;
  localparam int COEFF_WIDTH = 13;
  localparam int ACC_WIDTH = 16;
  localparam int PRODUCT_WIDTH = ACC_WIDTH + 9;
  localparam logic signed [PRODUCT_WIDTH-1:0] ROUND_HALF = 2 << 8;  // 2 in A units
  localparam logic signed [ACC_WIDTH-1:0] SAMPLE_MAX = 511;
  localparam logic signed [ACC_WIDTH-1:0] SAMPLE_MIN = -512;

  // TAPS
  logic signed [COEFF_WIDTH-1:0] x0;
  logic signed [COEFF_WIDTH-1:0] x1;
  logic signed [COEFF_WIDTH-1:0] x2;
  logic signed [COEFF_WIDTH-1:0] x3;

  assign x0 = COEFF_WIDTH'($signed(taps[7:0]));
  assign x1 = COEFF_WIDTH'($signed(taps[15:8]));
  assign x2 = COEFF_WIDTH'($signed(taps[23:16]));
  assign x3 = COEFF_WIDTH'($signed(taps[31:24]));

  // COEFFICIENT TABLE
  // Coefficients are four times the real ones, so every entry is an integer.
  wire signed [COEFF_WIDTH-1:0] coeff_table [0:ORDER];

  assign coeff_table[0] = COEFF_WIDTH'(4 * x1);

  if (ORDER == 2) begin : g_parabolic
    assign coeff_table[1] = COEFF_WIDTH'(6 * x2 - 2 * x0 - 2 * x1 - 2 * x3);
    assign coeff_table[2] = COEFF_WIDTH'(2 * x0 - 2 * x1 - 2 * x2 + 2 * x3);
  end else if (ORDER == 3) begin : g_cubic
    assign coeff_table[1] = COEFF_WIDTH'(2 * x2 - 2 * x0);
    assign coeff_table[2] = COEFF_WIDTH'(4 * x0 - 10 * x1 + 8 * x2 - 2 * x3);
    assign coeff_table[3] = COEFF_WIDTH'(6 * x1 - 6 * x2 + 2 * x3 - 2 * x0);
  end else if (ORDER == 4) begin : g_quartic
    assign coeff_table[1] = COEFF_WIDTH'(2 * x2 - 2 * x0);
    assign coeff_table[2] = COEFF_WIDTH'(5 * x0 - 11 * x1 + 7 * x2 - x3);
    assign coeff_table[3] = COEFF_WIDTH'(8 * x1 - 4 * x0 - 4 * x2);
    assign coeff_table[4] = COEFF_WIDTH'(x0 - x1 - x2 + x3);
  end

  // COEFFICIENT PIPELINE
  // CP is used by stage 2, and Ci (i < P) is carried to stage P - i, whose
  // contents feed the step that adds it.
  for (genvar i = 0; i <= ORDER; i++) begin : g_coeff
    localparam int LAST = (i == ORDER) ? 1 : ORDER - i;
    for (genvar s = 1; s <= LAST; s++) begin : g_stage
      logic signed [COEFF_WIDTH-1:0] value;
      if (s == 1) begin : g_load
        always_ff @(posedge stage_clk[0]) value <= coeff_table[i];
      end else begin : g_carry
        always_ff @(posedge stage_clk[s-1]) value <= g_stage[s-1].value;
      end
    end
  end

  // FRACTION PIPELINE
  for (genvar s = 1; s <= ORDER; s++) begin : g_mu
    logic [7:0] value;
    if (s == 1) begin : g_load
      always_ff @(posedge stage_clk[0]) value <= mu;
    end else begin : g_carry
      always_ff @(posedge stage_clk[s-1]) value <= g_mu[s-1].value;
    end
  end

  // HORNER STEPS
  // Each step register holds A plus 4 times the next coefficient (plus the
  // rounding half at the last step). The addend goes into the multiply as
  // one more partial product, which keeps a carry-propagate adder out of the
  // stage. It is exact, as floor((X M + 256 k) / 256) = floor(X M / 256) + k.
  for (genvar s = 2; s <= ORDER + 1; s++) begin : g_horner
    localparam int SHIFT = (s == 2) ? 6 : 8;
    logic signed [ACC_WIDTH-1:0] multiplicand;
    logic signed [PRODUCT_WIDTH-1:0] addend;
    logic signed [PRODUCT_WIDTH-1:0] product;
    logic signed [ACC_WIDTH-1:0] acc;

    if (s == 2) begin : g_first
      assign multiplicand = ACC_WIDTH'(g_coeff[ORDER].g_stage[1].value);
    end else begin : g_step
      assign multiplicand = g_horner[s-1].acc;
    end

    if (s == ORDER + 1) begin : g_round
      assign addend = (PRODUCT_WIDTH'(g_coeff[0].g_stage[s-1].value) <<< (SHIFT + 2)) + ROUND_HALF;
    end else begin : g_next
      assign addend = PRODUCT_WIDTH'(g_coeff[ORDER+1-s].g_stage[s-1].value) <<< (SHIFT + 2);
    end

    assign product = multiplicand * $signed({1'b0, g_mu[s-1].value}) + addend;

    always_ff @(posedge stage_clk[s-1]) acc <= ACC_WIDTH'(product >>> SHIFT);
  end

  // SHIFT AND SATURATE
  logic signed [ACC_WIDTH-1:0] rounded;
  logic signed [9:0] rounded_low;
  logic signed [9:0] limited;

  assign rounded = g_horner[ORDER+1].acc >>> 2;
  assign rounded_low = rounded[9:0];

  always_comb begin
    if (rounded > SAMPLE_MAX) begin
      limited = 10'sd511;
    end else if (rounded < SAMPLE_MIN) begin
      limited = -10'sd512;
    end else begin
      limited = rounded_low;
    end
  end

  // OUTPUT DELAY
  // Lower orders delay the sample so that every order has six stages.
  for (genvar s = ORDER + 2; s <= STAGES; s++) begin : g_output
    logic signed [9:0] value;
    if (s == ORDER + 2) begin : g_load
      always_ff @(posedge stage_clk[s-1]) value <= limited;
    end else begin : g_carry
      always_ff @(posedge stage_clk[s-1]) value <= g_output[s-1].value;
    end
  end

  assign sample = g_output[STAGES].value;

endmodule
