// Cosine and sine of an 8-bit phase index at a full scale of 2047.
module vtr_tone_table (
  input  logic [7:0]         phase,
  output logic signed [11:0] cosine,
  output logic signed [11:0] sine
);

  // QUARTER WAVE
  // round(2047 cos(2 pi k / 256)) for k = 0 to 64; the other quadrants are mirrored.
  function automatic logic [10:0] quarter(input logic [6:0] k);
    case (k)
      7'd0: quarter = 11'd2047;
      7'd1: quarter = 11'd2046;
      7'd2: quarter = 11'd2045;
      7'd3: quarter = 11'd2041;
      7'd4: quarter = 11'd2037;
      7'd5: quarter = 11'd2032;
      7'd6: quarter = 11'd2025;
      7'd7: quarter = 11'd2017;
      7'd8: quarter = 11'd2008;
      7'd9: quarter = 11'd1997;
      7'd10: quarter = 11'd1986;
      7'd11: quarter = 11'd1973;
      7'd12: quarter = 11'd1959;
      7'd13: quarter = 11'd1944;
      7'd14: quarter = 11'd1927;
      7'd15: quarter = 11'd1910;
      7'd16: quarter = 11'd1891;
      7'd17: quarter = 11'd1871;
      7'd18: quarter = 11'd1850;
      7'd19: quarter = 11'd1828;
      7'd20: quarter = 11'd1805;
      7'd21: quarter = 11'd1781;
      7'd22: quarter = 11'd1756;
      7'd23: quarter = 11'd1729;
      7'd24: quarter = 11'd1702;
      7'd25: quarter = 11'd1674;
      7'd26: quarter = 11'd1644;
      7'd27: quarter = 11'd1614;
      7'd28: quarter = 11'd1582;
      7'd29: quarter = 11'd1550;
      7'd30: quarter = 11'd1517;
      7'd31: quarter = 11'd1483;
      7'd32: quarter = 11'd1447;
      7'd33: quarter = 11'd1411;
      7'd34: quarter = 11'd1375;
      7'd35: quarter = 11'd1337;
      7'd36: quarter = 11'd1299;
      7'd37: quarter = 11'd1259;
      7'd38: quarter = 11'd1219;
      7'd39: quarter = 11'd1179;
      7'd40: quarter = 11'd1137;
      7'd41: quarter = 11'd1095;
      7'd42: quarter = 11'd1052;
      7'd43: quarter = 11'd1009;
      7'd44: quarter = 11'd965;
      7'd45: quarter = 11'd920;
      7'd46: quarter = 11'd875;
      7'd47: quarter = 11'd830;
      7'd48: quarter = 11'd783;
      7'd49: quarter = 11'd737;
      7'd50: quarter = 11'd690;
      7'd51: quarter = 11'd642;
      7'd52: quarter = 11'd594;
      7'd53: quarter = 11'd546;
      7'd54: quarter = 11'd497;
      7'd55: quarter = 11'd449;
      7'd56: quarter = 11'd399;
      7'd57: quarter = 11'd350;
      7'd58: quarter = 11'd300;
      7'd59: quarter = 11'd251;
      7'd60: quarter = 11'd201;
      7'd61: quarter = 11'd151;
      7'd62: quarter = 11'd100;
      7'd63: quarter = 11'd50;
      default: quarter = 11'd0;
    endcase
  endfunction

  function automatic logic signed [11:0] wave(input logic [7:0] n);
    logic [6:0] up;
    logic [6:0] down;
    up = {1'b0, n[5:0]};
    down = 7'd64 - up;
    case (n[7:6])
      2'd0: wave = $signed({1'b0, quarter(up)});
      2'd1: wave = -$signed({1'b0, quarter(down)});
      2'd2: wave = -$signed({1'b0, quarter(up)});
      default: wave = $signed({1'b0, quarter(down)});
    endcase
  endfunction

  assign cosine = wave(phase);
  assign sine = wave(phase - 8'd64);

endmodule
