// Input port register, word index counter and delay-line write register.
module vtr_input_stage (
  input  logic         clk,
  input  logic         rst,
  input  logic [127:0] in_data,
  input  logic         in_valid,
  output logic [127:0] port_data,
  output logic         port_valid,
  output logic [9:0]   port_index,
  output logic [127:0] write_data,
  output logic         write_valid,
  output logic [9:0]   write_index
);

  logic accept;
  logic started;  // a valid word has been accepted since the reset

  assign accept = in_valid & ~rst;

  // PORT REGISTER
  always_ff @(posedge clk) begin
    if (accept) begin
      port_data <= in_data;
    end
  end

  always_ff @(posedge clk) port_valid <= accept;

  // WORD INDEX
  // The index stays 0 until the first valid word, which takes index 0, and
  // then counts every cycle, so gaps keep their own indices.
  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      port_index <= '0;
    end else begin
      if (in_valid) begin
        started <= 1'b1;
      end
      if (started) begin
        port_index <= port_index + 10'd1;
      end
    end
  end

  // WRITE REGISTER
  always_ff @(posedge clk) begin
    write_data <= port_data;
    write_index <= port_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= port_valid;
    end
  end

endmodule
