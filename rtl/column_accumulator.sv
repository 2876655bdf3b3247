// Accumulator loop of one column, one register per position of a chunk.
module column_accumulator (
  input  logic        clk,
  input  logic        clear,       // first pass of a chunk
  input  logic [23:0] psum,
  output logic [23:0] sum
);

  // The loop turns on every cycle, so the passes of one chunk must follow
  // each other without a gap.
  logic [7:0][23:0] loop;

  always_ff @(posedge clk) begin
    loop[0] <= (clear ? 24'd0 : loop[7]) + psum;
    for (int i = 1; i < 8; i++) begin
      loop[i] <= loop[i-1];
    end
  end

  assign sum = loop[0];

endmodule
