// Small case for scripts/eco_equiv_bdd.py: the gold side, as synthesis
// writes it. p_q holds the parity of eight registers through a balanced
// XOR tree, and its clock comes from a clock gate enabled by en.
module parity (clk, en, scan_en, din, pout);
  input clk;
  input en;
  input scan_en;
  input [7:0] din;
  output pout;
  wire [7:0] qn;
  wire gclk, x01, x23, x45, x67, y0, y1, p_d, p_qn;
  DFFHQNx1_ASAP7_75t_R \r_q[0]$_DFF_P_  (.CLK(clk), .D(din[0]), .QN(qn[0]));
  DFFHQNx1_ASAP7_75t_R \r_q[1]$_DFF_P_  (.CLK(clk), .D(din[1]), .QN(qn[1]));
  DFFHQNx1_ASAP7_75t_R \r_q[2]$_DFF_P_  (.CLK(clk), .D(din[2]), .QN(qn[2]));
  DFFHQNx1_ASAP7_75t_R \r_q[3]$_DFF_P_  (.CLK(clk), .D(din[3]), .QN(qn[3]));
  DFFHQNx1_ASAP7_75t_R \r_q[4]$_DFF_P_  (.CLK(clk), .D(din[4]), .QN(qn[4]));
  DFFHQNx1_ASAP7_75t_R \r_q[5]$_DFF_P_  (.CLK(clk), .D(din[5]), .QN(qn[5]));
  DFFHQNx1_ASAP7_75t_R \r_q[6]$_DFF_P_  (.CLK(clk), .D(din[6]), .QN(qn[6]));
  DFFHQNx1_ASAP7_75t_R \r_q[7]$_DFF_P_  (.CLK(clk), .D(din[7]), .QN(qn[7]));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  XOR2xp5_ASAP7_75t_R g01 (.A(qn[0]), .B(qn[1]), .Y(x01));
  XNOR2xp5_ASAP7_75t_R g23 (.A(qn[2]), .B(qn[3]), .Y(x23));
  XOR2xp5_ASAP7_75t_R g45 (.A(qn[4]), .B(qn[5]), .Y(x45));
  XOR2xp5_ASAP7_75t_R g67 (.A(qn[6]), .B(qn[7]), .Y(x67));
  XNOR2xp5_ASAP7_75t_R g0 (.A(x01), .B(x23), .Y(y0));
  XOR2xp5_ASAP7_75t_R g1 (.A(x45), .B(x67), .Y(y1));
  XOR2xp5_ASAP7_75t_R gp (.A(y0), .B(y1), .Y(p_d));
  DFFHQNx1_ASAP7_75t_R \p_q$_DFF_P_  (.CLK(gclk), .D(p_d), .QN(p_qn));
  INVx1_ASAP7_75t_R gout (.A(p_qn), .Y(pout));
endmodule
