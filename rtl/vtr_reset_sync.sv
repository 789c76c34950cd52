// Reset synchronizer of one clock domain.
module vtr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic first_stage;
  logic second_stage;

  // Plain flops without a clear, so the reset is entered synchronously too.
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  // In test mode the tester drives the domain reset straight from the pin.
  assign rst = test_mode ? ~rst_n : ~second_stage;

endmodule
