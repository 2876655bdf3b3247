// Three-stage pipeline for the neighbouring group's through-bus.
module thru_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_rst_n,    // lightly loaded copy for the port gate
  input  logic [255:0] thru_in_data,
  input  logic         thru_in_valid,
  output logic [255:0] thru_out_data,
  output logic         thru_out_valid
);

  // Each stage is placed near its own part of the corridor (west, middle and east).
  logic [255:0] west_data;
  logic         west_valid;
  logic [255:0] middle_data;
  logic         middle_valid;
  logic [255:0] east_data;
  logic         east_valid;

  // DATA STAGES
  always_ff @(posedge clk) begin
    west_data <= thru_in_data;
    middle_data <= west_data;
    east_data <= middle_data;
  end

  // VALID STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid <= 1'b0;
      middle_valid <= 1'b0;
      east_valid <= 1'b0;
    end else begin
      west_valid <= thru_in_valid;
      middle_valid <= west_valid;
      east_valid <= middle_valid;
    end
  end

  // OUTPUTS
  // rst_n asserts without a clock edge, so the valid drops at once.
  assign thru_out_data = east_data;
  assign thru_out_valid = east_valid & port_rst_n;

endmodule
