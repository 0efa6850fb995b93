// Chooser test case: a two-inverter patch between two registers
module choose_case (clk, in_d, in_a, out_keep, out_q);
  input clk, in_d, in_a;
  output out_keep, out_q;
  wire n_q, n_drive, n_old, n_r2q, tie_1, tie_2, tie_3;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(in_d), .QN(n_q));
  BUFx16f_ASAP7_75t_R drive (.A(n_q), .Y(n_drive));
  INVx1_ASAP7_75t_R keep (.A(n_drive), .Y(out_keep));
  INVx1_ASAP7_75t_R old (.A(in_a), .Y(n_old));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(n_old), .QN(out_q));

  TIELOx1_ASAP7_75t_R spare_g1_tie0 (.L(tie_1));
  INVx1_ASAP7_75t_R spare_g1_inv0 (.A(tie_1));
  TIELOx1_ASAP7_75t_R spare_g2_tie0 (.L(tie_2));
  INVx1_ASAP7_75t_R spare_g2_inv0 (.A(tie_2));
  INVx1_ASAP7_75t_R spare_g2_inv1 (.A(tie_2));
  TIELOx1_ASAP7_75t_R spare_g3_tie0 (.L(tie_3));
  INVx1_ASAP7_75t_R spare_g3_inv0 (.A(tie_3));
endmodule
