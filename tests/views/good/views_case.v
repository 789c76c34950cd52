module views_case (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire captured_n;
  DFFHQNx1_ASAP7_75t_L capture (.CLK(clk), .D(data_in), .QN(captured_n));
  INVx1_ASAP7_75t_L drive (.A(captured_n), .Y(data_out));
endmodule
