// Two-flop synchronizer for a single-bit level.
module sync_2ff (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_stage;

  // No reset, so nothing but the foreign signal reaches the first stage
  always_ff @(posedge clk) begin
    first_stage <= d;
    q <= first_stage;
  end

endmodule
