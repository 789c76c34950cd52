// Band-edge Godard timing-error detector over a sliding window of words.
module vtr_timing_detector #(
  parameter int WIDTH = 8,
  parameter int TRIM = (WIDTH > 8) ? 4 : 2,
  parameter int SCALE = 1,
  parameter bit RECORD_OUTPUT = 1'b1,            // record, with its index
  parameter bit ERROR_OUTPUT = 1'b1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic [16*WIDTH-1:0]   data,
  input  logic                  valid,
  input  logic [9:0]            index,
  output logic [63:0]           record,
  output logic [15:0]           error,
  output logic                  out_valid,
  output logic [9:0]            out_index
);

  localparam int WORDS = 8;
  localparam int PART_WIDTH = WIDTH + 2;              // one word's bin contribution
  localparam int SUM_WIDTH = WIDTH + 5;               // sum over WORDS words
  localparam int TRIMMED_WIDTH = SUM_WIDTH - TRIM;
  localparam int PRODUCT_WIDTH = 2 * TRIMMED_WIDTH;
  localparam int CROSS_WIDTH = PRODUCT_WIDTH + 1;
  localparam int TOTAL_WIDTH = CROSS_WIDTH + 1;
  localparam int RECORD_MAX = 32767;
  localparam int RECORD_MIN = -32768;

  // Bin parts of one polarization: 0 Re U, 1 Im U, 2 Re V, 3 Im V.
  localparam int PARTS = 8;

  // VALID AND INDEX PIPELINE
  logic [4:0] stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:0], valid};
    end
  end

  assign out_valid = stage_valid[4];

  // The index only travels beside the record.
  if (RECORD_OUTPUT) begin : g_index
    logic [9:0] stage_index [5];

    always_ff @(posedge clk) begin
      if (rst) begin
        for (int s = 0; s < 5; s++) begin
          stage_index[s] <= '0;
        end
      end else begin
        stage_index[0] <= index;
        for (int s = 1; s < 5; s++) begin
          stage_index[s] <= stage_index[s-1];
        end
      end
    end

    assign out_index = stage_index[4];
  end else begin : g_no_index
    assign out_index = '0;
  end

  // CLOCK GATES
  logic [4:0] stage_enable;
  logic [4:0] stage_clk;

  assign stage_enable = {stage_valid[3:0], valid};

  for (genvar s = 0; s < 5; s++) begin : g_gate
    vtr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[s] | rst),
      .test_enable(scan_en),
      .gated_clk(stage_clk[s])
    );
  end

  // T1 BAND-EDGE CONTRIBUTIONS
  logic signed [WIDTH-1:0] i_sample [2][4];
  logic signed [WIDTH-1:0] q_sample [2][4];
  logic signed [PART_WIDTH-1:0] part_next [PARTS];
  logic signed [PART_WIDTH-1:0] part [PARTS];

  for (genvar p = 0; p < 2; p++) begin : g_word
    for (genvar l = 0; l < 4; l++) begin : g_lane
      assign i_sample[p][l] = data[(4*l + 2*p) * WIDTH +: WIDTH];
      assign q_sample[p][l] = data[(4*l + 2*p + 1) * WIDTH +: WIDTH];
    end

    // U = s0 - j s1 - s2 + j s3 and V = s0 + j s1 - s2 - j s3
    assign part_next[4*p]     = PART_WIDTH'(i_sample[p][0]) + PART_WIDTH'(q_sample[p][1]) - PART_WIDTH'(i_sample[p][2]) - PART_WIDTH'(q_sample[p][3]);
    assign part_next[4*p + 1] = PART_WIDTH'(q_sample[p][0]) - PART_WIDTH'(i_sample[p][1]) - PART_WIDTH'(q_sample[p][2]) + PART_WIDTH'(i_sample[p][3]);
    assign part_next[4*p + 2] = PART_WIDTH'(i_sample[p][0]) - PART_WIDTH'(q_sample[p][1]) - PART_WIDTH'(i_sample[p][2]) + PART_WIDTH'(q_sample[p][3]);
    assign part_next[4*p + 3] = PART_WIDTH'(q_sample[p][0]) + PART_WIDTH'(i_sample[p][1]) - PART_WIDTH'(q_sample[p][2]) - PART_WIDTH'(i_sample[p][3]);
  end

  always_ff @(posedge stage_clk[0]) begin
    for (int k = 0; k < PARTS; k++) begin
      part[k] <= part_next[k];
    end
  end

  // T2 SLIDING SUMS
  // The history and the sums start from zero, so each sum is always exactly the
  // sum of the history entries.
  logic signed [PART_WIDTH-1:0] history [WORDS][PARTS];
  logic signed [SUM_WIDTH-1:0] bin [PARTS];

  always_ff @(posedge stage_clk[1]) begin
    if (rst) begin
      for (int w = 0; w < WORDS; w++) begin
        for (int k = 0; k < PARTS; k++) begin
          history[w][k] <= '0;
        end
      end
      for (int k = 0; k < PARTS; k++) begin
        bin[k] <= '0;
      end
    end else begin
      for (int k = 0; k < PARTS; k++) begin
        history[0][k] <= part[k];
        for (int w = 1; w < WORDS; w++) begin
          history[w][k] <= history[w-1][k];
        end
        bin[k] <= bin[k] + SUM_WIDTH'(part[k]) - SUM_WIDTH'(history[WORDS-1][k]);
      end
    end
  end

  // T3 REAL PRODUCTS
  // Per polarization: Im X Re Z and Re X Im Z here, Re X Re Z and Im X Im Z
  // beside the record, which alone needs them.
  logic signed [TRIMMED_WIDTH-1:0] trimmed [PARTS];
  logic signed [PRODUCT_WIDTH-1:0] product [4];

  for (genvar k = 0; k < PARTS; k++) begin : g_trim
    assign trimmed[k] = TRIMMED_WIDTH'(bin[k] >>> TRIM);
  end

  always_ff @(posedge stage_clk[2]) begin
    for (int p = 0; p < 2; p++) begin
      product[2*p]     <= trimmed[4*p + 1] * trimmed[4*p + 2];
      product[2*p + 1] <= trimmed[4*p] * trimmed[4*p + 3];
    end
  end

  // T4 IMAGINARY PARTS OF X CONJ(Z)
  logic signed [CROSS_WIDTH-1:0] cross_imag [2];

  always_ff @(posedge stage_clk[3]) begin
    for (int p = 0; p < 2; p++) begin
      cross_imag[p] <= CROSS_WIDTH'(product[2*p]) - CROSS_WIDTH'(product[2*p + 1]);
    end
  end

  // T5 SCALED OUTPUTS
  function automatic logic [15:0] saturate(input logic signed [TOTAL_WIDTH-1:0] value);
    if (value > TOTAL_WIDTH'(RECORD_MAX)) begin
      return 16'h7fff;
    end else if (value < TOTAL_WIDTH'(RECORD_MIN)) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  // RECORD
  if (RECORD_OUTPUT) begin : g_record
    logic signed [PRODUCT_WIDTH-1:0] real_product [4];
    logic signed [CROSS_WIDTH-1:0]   cross_real [2];
    logic signed [TOTAL_WIDTH-1:0]   field [4];

    always_ff @(posedge stage_clk[2]) begin
      for (int p = 0; p < 2; p++) begin
        real_product[2*p]     <= trimmed[4*p] * trimmed[4*p + 2];
        real_product[2*p + 1] <= trimmed[4*p + 1] * trimmed[4*p + 3];
      end
    end

    always_ff @(posedge stage_clk[3]) begin
      for (int p = 0; p < 2; p++) begin
        cross_real[p] <= CROSS_WIDTH'(real_product[2*p]) + CROSS_WIDTH'(real_product[2*p + 1]);
      end
    end

    assign field[0] = TOTAL_WIDTH'(cross_real[0]) >>> SCALE;
    assign field[1] = TOTAL_WIDTH'(cross_imag[0]) >>> SCALE;
    assign field[2] = TOTAL_WIDTH'(cross_real[1]) >>> SCALE;
    assign field[3] = TOTAL_WIDTH'(cross_imag[1]) >>> SCALE;

    always_ff @(posedge stage_clk[4]) begin
      if (rst) begin
        record <= '0;
      end else begin
        for (int n = 0; n < 4; n++) begin
          record[16*n +: 16] <= saturate(field[n]);
        end
      end
    end
  end else begin : g_no_record
    assign record = '0;
  end

  // ERROR
  if (ERROR_OUTPUT) begin : g_error
    logic signed [TOTAL_WIDTH-1:0] imag_total;

    assign imag_total = (TOTAL_WIDTH'(cross_imag[0]) + TOTAL_WIDTH'(cross_imag[1])) >>> SCALE;

    always_ff @(posedge stage_clk[4]) begin
      if (rst) begin
        error <= '0;
      end else begin
        error <= saturate(imag_total);
      end
    end
  end else begin : g_no_error
    assign error = '0;
  end

endmodule
