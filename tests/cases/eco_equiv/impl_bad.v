// Small case for scripts/eco_equiv_bdd.py: impl.v with one XNOR gate of the chain
// made an XOR, which inverts the parity. The check must fail on it.
module parity (clk, en, scan_en, scan_in, din, pout);
  input clk;
  input en;
  input scan_en;
  input scan_in;
  input [7:0] din;
  output pout;
  wire [7:0] qn;
  wire se, gclk0, gclk, c1, c2, c3, c4, c5, c6, c7, c8, p_d, p_qn;
  BUFx2_ASAP7_75t_R bse (.A(scan_en), .Y(se));
  SDFHx1_ASAP7_75t_R \r_q[0]$_DFF_P_  (.CLK(clk), .D(din[0]), .SE(se), .SI(scan_in), .QN(qn[0]));
  SDFHx1_ASAP7_75t_R \r_q[1]$_DFF_P_  (.CLK(clk), .D(din[1]), .SE(se), .SI(qn[0]), .QN(qn[1]));
  SDFHx1_ASAP7_75t_R \r_q[2]$_DFF_P_  (.CLK(clk), .D(din[2]), .SE(se), .SI(qn[1]), .QN(qn[2]));
  SDFHx1_ASAP7_75t_R \r_q[3]$_DFF_P_  (.CLK(clk), .D(din[3]), .SE(se), .SI(qn[2]), .QN(qn[3]));
  SDFHx1_ASAP7_75t_R \r_q[4]$_DFF_P_  (.CLK(clk), .D(din[4]), .SE(se), .SI(qn[3]), .QN(qn[4]));
  SDFHx1_ASAP7_75t_R \r_q[5]$_DFF_P_  (.CLK(clk), .D(din[5]), .SE(se), .SI(qn[4]), .QN(qn[5]));
  SDFHx1_ASAP7_75t_R \r_q[6]$_DFF_P_  (.CLK(clk), .D(din[6]), .SE(se), .SI(qn[5]), .QN(qn[6]));
  SDFHx1_ASAP7_75t_R \r_q[7]$_DFF_P_  (.CLK(clk), .D(din[7]), .SE(se), .SI(qn[6]), .QN(qn[7]));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(se), .GCLK(gclk0));
  BUFx2_ASAP7_75t_R ctree (.A(gclk0), .Y(gclk));
  XOR2xp5_ASAP7_75t_R c1 (.A(qn[0]), .B(qn[1]), .Y(c1));
  XOR2xp5_ASAP7_75t_R c2 (.A(c1), .B(qn[2]), .Y(c2));
  XOR2xp5_ASAP7_75t_R c3 (.A(c2), .B(qn[3]), .Y(c3));
  XNOR2xp5_ASAP7_75t_R c4 (.A(c3), .B(qn[4]), .Y(c4));
  XNOR2xp5_ASAP7_75t_R c5 (.A(c4), .B(qn[5]), .Y(c5));
  XNOR2xp5_ASAP7_75t_R c6 (.A(c5), .B(qn[6]), .Y(c6));
  XNOR2xp5_ASAP7_75t_R c7 (.A(c6), .B(qn[7]), .Y(c7));
  INVx1_ASAP7_75t_R c8 (.A(c7), .Y(c8));
  BUFx2_ASAP7_75t_R hold1 (.A(c8), .Y(p_d));
  SDFHx1_ASAP7_75t_R \p_q$_DFF_P_  (.CLK(gclk), .D(p_d), .SE(se), .SI(qn[7]), .QN(p_qn));
  INVx1_ASAP7_75t_R gout (.A(p_qn), .Y(pout));
endmodule
