// Wrapper of one 256 x 128 macro with its clock gate and MBIST collar.
module sram_256x128 #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int MACRO_ID = 0   // position in the MBIST status register
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic          clk,
  input  logic          rst_n,

  // FUNCTIONAL PORT
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [127:0]  wdata,
  output logic [127:0]  rdata,

  // MBIST COLLAR
  input  logic          bist_sel,
  input  logic          bist_ce,
  input  logic          bist_we,
  input  logic [7:0]    bist_addr,
  input  logic [1:0]    bist_pattern,
  input  logic          bist_cmp,
  input  logic [1:0]    bist_expect,
  input  logic          bist_clear,
  output logic          bist_fail,

  input  logic          scan_en
);

  localparam int WIDTH = 128;

  logic             macro_ce;
  logic             macro_we;
  logic [7:0]       macro_addr;
  logic [WIDTH-1:0] macro_wdata;
  logic [WIDTH-1:0] macro_rdata;
  logic             macro_clk;

  mbist_collar #(
    .WIDTH(WIDTH)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .ce          (ce),
    .we          (we),
    .addr        (addr),
    .wdata       (wdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_pattern(bist_pattern),
    .bist_cmp    (bist_cmp),
    .bist_expect (bist_expect),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail),
    .macro_ce    (macro_ce),
    .macro_we    (macro_we),
    .macro_addr  (macro_addr),
    .macro_wdata (macro_wdata),
    .macro_rdata (macro_rdata)
  );

  // The macro is charged for every clock edge, so its clock runs only on an access. The gate
  // opens for scan shift alone, so that in scan capture a macro takes the pulses only when its
  // chip enable, loaded through the chains, is set.
  clock_gate u_clock_gate (
    .clk    (clk),
    .en     (macro_ce),
    .test_en(scan_en),
    .gclk   (macro_clk)
  );

  fakeram_256x128 u_macro (
    .rd_out (macro_rdata),
    .addr_in(macro_addr),
    .we_in  (macro_we),
    .wd_in  (macro_wdata),
    .clk    (macro_clk),
    .ce_in  (macro_ce)
  );

  // Read data leaves unregistered, valid the cycle after the read edge
  assign rdata = macro_rdata;

endmodule
