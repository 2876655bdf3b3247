// Simulation model of the 256 x 128 macro with plain writes and an optional stuck-at bit.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int WIDTH = 128;

  logic [WIDTH-1:0] memory [256];

  // FAULT FROM PLUSARGS
  // +sram_fault_inst names a substring of this instance's path.
  string instance_match;
  int    fault_address;
  int    fault_bit;
  int    fault_value;
  bit    fault_active = 1'b0;

  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  initial begin
    fault_address = 0;
    fault_bit = 0;
    fault_value = 0;
    if ($value$plusargs("sram_fault_inst=%s", instance_match)) begin
      void'($value$plusargs("sram_fault_addr=%d", fault_address));
      void'($value$plusargs("sram_fault_bit=%d", fault_bit));
      void'($value$plusargs("sram_fault_value=%d", fault_value));
      fault_active = path_contains($sformatf("%m"), instance_match);
      if (fault_active) begin
        $display("fault: %m word %0d bit %0d stuck at %0d", fault_address, fault_bit, fault_value);
      end
    end
  end

  function automatic logic [WIDTH-1:0] with_fault(input logic [WIDTH-1:0] word, input logic [7:0] address);
    with_fault = word;
    if (fault_active && int'(address) == fault_address) begin
      with_fault[fault_bit] = fault_value[0];
    end
  endfunction

  // ACCESS
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= with_fault(wd_in, addr_in);
      end
      rd_out <= with_fault(memory[addr_in], addr_in);
    end
  end

endmodule
