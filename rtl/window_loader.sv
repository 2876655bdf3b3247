// Copies the frozen window to the classifier as INT8 activations.
module window_loader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         copy_start,
  input  logic [2:0]   cfg_in_shift,
  output logic         read_request,
  input  logic         read_valid,
  input  logic [127:0] read_data,
  output logic         ld_we,
  output logic [8:0]   ld_addr,
  output logic [63:0]  ld_wdata,
  output logic         cls_start
);

  localparam logic [7:0] LAST_WORD = 8'd191;

  // Arithmetic shift, then saturation to the symmetric INT8 range.
  function automatic logic [7:0] to_int8(input logic [11:0] sample, input logic [2:0] shift);
    logic signed [11:0] value;
    logic signed [11:0] shifted;
    value = sample;
    shifted = value >>> shift;
    if (shifted > 12'sd127) begin
      return 8'sd127;
    end else if (shifted < -12'sd127) begin
      return -8'sd127;
    end else begin
      return shifted[7:0];
    end
  endfunction

  // The shift setting is registered here, beside the conversion.
  logic [2:0] shift_setting;

  always_ff @(posedge clk) begin
    shift_setting <= cfg_in_shift;
  end

  // COPY CONTROL
  // Read pairs return in window order (polarization 0 first), so the return
  // index is the activation word: channel p at words 64p to 64p+63.
  logic       copying;
  logic [7:0] returned;
  logic       take;

  assign read_request = copying;
  assign take = copying & read_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copying <= 1'b0;
      returned <= '0;
      ld_we <= 1'b0;
      cls_start <= 1'b0;
    end else begin
      ld_we <= take;
      cls_start <= ld_we & (ld_addr == {1'b0, LAST_WORD});
      if (copy_start) begin
        copying <= 1'b1;
        returned <= '0;
      end else if (take) begin
        returned <= returned + 8'd1;
        if (returned == LAST_WORD) begin
          copying <= 1'b0;
        end
      end
    end
  end

  // CONVERSION
  // Word 2m gives positions 8m to 8m+3 and word 2m+1 positions 8m+4 to 8m+7.
  always_ff @(posedge clk) begin
    if (take) begin
      ld_addr <= {1'b0, returned};
      for (int i = 0; i < 4; i++) begin
        ld_wdata[8*i +: 8] <= to_int8(read_data[12*i +: 12], shift_setting);
        ld_wdata[32+8*i +: 8] <= to_int8(read_data[64+12*i +: 12], shift_setting);
      end
    end
  end

endmodule
