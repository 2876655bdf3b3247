// Registers behind clock gates whose SE comes from scan_en, beside spare cells and one flop tied off by mistake.
module test_hold (tck, scan_en, d, q);
  input tck;
  input scan_en;
  input d;
  output q;

  wire scan_en_buffered;
  wire scan_en_inverted;
  wire scan_en_restored;
  wire select;
  wire gated_clock;
  wire restored_clock;
  wire tie_low;
  wire free_q;
  wire gated_q;
  wire restored_q;
  wire orphan_q;

  BUFx2_ASAP7_75t_R u_enable_buffer (.A(scan_en), .Y(scan_en_buffered));
  INVx1_ASAP7_75t_R u_enable_inverter (.A(scan_en), .Y(scan_en_inverted));
  INVx1_ASAP7_75t_R u_enable_restorer (.A(scan_en_inverted), .Y(scan_en_restored));
  OR2x2_ASAP7_75t_R u_select (.A(scan_en_inverted), .B(d), .Y(select));
  ICGx1_ASAP7_75t_R u_gate (.CLK(tck), .ENA(select), .SE(scan_en_buffered), .GCLK(gated_clock));
  ICGx1_ASAP7_75t_R u_restored_gate (.CLK(tck), .ENA(select), .SE(scan_en_restored), .GCLK(restored_clock));
  DFFHQNx1_ASAP7_75t_R u_free (.CLK(tck), .D(d), .QN(free_q));
  SDFHx1_ASAP7_75t_R u_gated (.CLK(gated_clock), .D(free_q), .SE(scan_en_buffered), .SI(d), .QN(gated_q));
  DFFHQNx1_ASAP7_75t_R u_restored (.CLK(restored_clock), .D(gated_q), .QN(restored_q));
  DFFHQNx1_ASAP7_75t_R u_orphan (.CLK(tie_low), .D(restored_q), .QN(orphan_q));
  DFFHQNx1_ASAP7_75t_R u_output (.CLK(tck), .D(orphan_q), .QN(q));

  TIELOx1_ASAP7_75t_R spare_tie (.L(tie_low));
  DFFHQNx1_ASAP7_75t_R spare_flop (.CLK(tie_low), .D(tie_low), .QN());
  ICGx1_ASAP7_75t_R spare_gate (.CLK(tie_low), .ENA(tie_low), .SE(tie_low), .GCLK());
endmodule
