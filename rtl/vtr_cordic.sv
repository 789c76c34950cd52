// Vectoring CORDIC giving the angle of (x, y) as a 16-bit phase, less an offset.
module vtr_cordic (
  input  logic               clk,
  input  logic signed [17:0] x,                  // turned into the right half plane, x >= 0
  input  logic signed [17:0] y,
  input  logic               half,               // the vector was turned by half a turn
  input  logic [15:0]        offset,             // offset, offset_terms and offset_carry
  input  logic [63:0]        offset_terms,       // are summed in the last stage
  input  logic [1:0]         offset_carry,
  output logic [15:0]        angle
);

  // round(atan(2^-i) / (2 pi) * 65536)
  function automatic logic [15:0] atan(input int i);
    case (i)
      0: atan = 16'd8192;
      1: atan = 16'd4836;
      2: atan = 16'd2555;
      3: atan = 16'd1297;
      4: atan = 16'd651;
      5: atan = 16'd326;
      6: atan = 16'd163;
      7: atan = 16'd81;
      8: atan = 16'd41;
      9: atan = 16'd20;
      10: atan = 16'd10;
      11: atan = 16'd5;
      12: atan = 16'd3;
      default: atan = 16'd1;
    endcase
  endfunction

  // Stage i holds the vector after iteration i. The magnitude grows to
  // 1.65 * 4 * 2^16 * sqrt(2), so x needs 21 bits where the input fits 18.
  logic signed [20:0] stage_x [12];
  logic signed [20:0] stage_y [12];
  logic [15:0]        stage_z [12];

  // ITERATION 0
  logic signed [20:0] x_start;
  logic signed [20:0] y_start;
  logic [15:0]        z_start;

  assign x_start = 21'(x) <<< 2;
  assign y_start = 21'(y) <<< 2;
  assign z_start = half ? 16'h8000 : 16'h0000;

  // ITERATIONS 0 TO 11
  always_ff @(posedge clk) begin
    if (!y_start[20]) begin
      stage_x[0] <= x_start + y_start;
      stage_y[0] <= y_start - x_start;
      stage_z[0] <= z_start + atan(0);
    end else begin
      stage_x[0] <= x_start - y_start;
      stage_y[0] <= y_start + x_start;
      stage_z[0] <= z_start - atan(0);
    end

    for (int i = 1; i < 12; i++) begin
      if (!stage_y[i-1][20]) begin
        stage_x[i] <= stage_x[i-1] + (stage_y[i-1] >>> i);
        stage_y[i] <= stage_y[i-1] - (stage_x[i-1] >>> i);
        stage_z[i] <= stage_z[i-1] + atan(i);
      end else begin
        stage_x[i] <= stage_x[i-1] - (stage_y[i-1] >>> i);
        stage_y[i] <= stage_y[i-1] + (stage_x[i-1] >>> i);
        stage_z[i] <= stage_z[i-1] - atan(i);
      end
    end
  end

  // ITERATIONS 12 AND 13
  // Only their directions matter, so iteration 12 updates y alone. The angle
  // less the offset is formed beside it for both directions of iteration 13,
  // which then selects one.
  logic signed [20:0] y_thirteen;
  logic [15:0]        turn_twelve;
  logic [15:0]        base;
  logic [15:0]        base_up;
  logic [15:0]        base_down;

  assign y_thirteen = stage_y[11][20] ? stage_y[11] + (stage_x[11] >>> 12) : stage_y[11] - (stage_x[11] >>> 12);
  assign turn_twelve = stage_y[11][20] ? -atan(12) : atan(12);
  assign base = stage_z[11] + turn_twelve - offset - offset_terms[15:0] - offset_terms[31:16] - offset_terms[47:32] - offset_terms[63:48] - 16'(offset_carry);
  assign base_up = base + atan(13);
  assign base_down = base - atan(13);

  always_ff @(posedge clk) begin
    angle <= y_thirteen[20] ? base_down : base_up;
  end

endmodule
