// Static clock select built from kit cells so the tree root keeps its name.
module clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic sel,
  output logic clk_out
);

  logic sel_n;

  INVx1_ASAP7_75t_R u_sel_inverter (
    .A(sel),
    .Y(sel_n)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1(clk1),
    .A2(sel),
    .B1(clk0),
    .B2(sel_n),
    .Y (clk_out)
  );

endmodule
