// Synchronizer stand-in that resolves a change of its input one edge late at random.
module vtr_sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;
  logic held_back;

  // A change is held back for at most one edge, as a metastable first stage
  // can resolve to the old value once.
  always_ff @(posedge clk) begin
    if (d != first_stage && !held_back && $urandom_range(1) == 1) begin
      held_back <= 1'b1;
    end else begin
      first_stage <= d;
      held_back <= 1'b0;
    end
    q <= first_stage;
  end

endmodule
