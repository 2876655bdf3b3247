// MBIST collar beside one macro: access select, pattern generation and sticky compare.
module mbist_collar #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,

  // FUNCTIONAL ACCESS
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,

  // BROADCAST FROM THE CONTROLLER
  input  logic             bist_sel,
  input  logic             bist_ce,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic [1:0]       bist_pattern,
  input  logic             bist_cmp,
  input  logic [1:0]       bist_expect,
  input  logic             bist_clear,
  output logic             bist_fail,

  // MACRO PINS
  output logic             macro_ce,
  output logic             macro_we,
  output logic [7:0]       macro_addr,
  output logic [WIDTH-1:0] macro_wdata,
  input  logic [WIDTH-1:0] macro_rdata
);

  logic       access_ce;
  logic       access_we;
  logic [7:0] access_addr;
  logic [1:0] access_pattern;
  logic       compare_enable;
  logic [1:0] compare_expect;
  logic       compare_parity;   // address bit 0 of the read being compared
  logic       clear;

  // Pattern bit i is value ^ (checkerboard & (i[0] ^ addr[0]))
  function automatic logic [WIDTH-1:0] pattern_word(input logic [1:0] pattern, input logic parity);
    for (int i = 0; i < WIDTH; i++) begin
      pattern_word[i] = pattern[0] ^ (pattern[1] & (i[0] ^ parity));
    end
  endfunction

  // LOCAL STAGE
  // The broadcast is registered here because it spans the die.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ce <= 1'b0;
      access_we <= 1'b0;
      compare_enable <= 1'b0;
      clear <= 1'b0;
    end else begin
      access_ce <= bist_sel & bist_ce;
      access_we <= bist_sel & bist_we;
      compare_enable <= bist_sel & bist_cmp;
      clear <= bist_clear;
    end
  end

  always_ff @(posedge clk) begin
    access_addr <= bist_addr;
    access_pattern <= bist_pattern;
    compare_expect <= bist_expect;
    compare_parity <= access_addr[0];
  end

  // MACRO SELECT
  assign macro_ce = bist_sel ? access_ce : ce;
  assign macro_we = bist_sel ? access_we : we;
  assign macro_addr = bist_sel ? access_addr : addr;
  assign macro_wdata = bist_sel ? pattern_word(access_pattern, access_addr[0]) : wdata;

  // STICKY COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      bist_fail <= 1'b0;
    end else if (compare_enable && macro_rdata != pattern_word(compare_expect, compare_parity)) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
