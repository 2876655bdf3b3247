// ADC input registers and the pair counter.
module adc_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] adc_data,
  input  logic        adc_valid,
  output logic        pair_valid,
  output logic [71:0] pair_data,
  output logic [15:0] pair_count   // index of the pair in the input register
);

  // INPUT REGISTERS
  always_ff @(posedge clk) begin
    pair_data <= adc_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= adc_valid;
    end
  end

  // PAIR COUNTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_count <= '0;
    end else if (pair_valid) begin
      pair_count <= pair_count + 16'd1;
    end
  end

endmodule
