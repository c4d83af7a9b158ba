// Scan shift case: eight short chains that trace cleanly, but the middle flop of chain 5 has SE tied low (expect chain 5 alone to fail)
module wcs_vrf (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;

  wire low, gated_clk;
  wire in1, q1_0, q2_0, n2_0, q2_1, q3_0, h3_0, q3_1, q4_0, q4_1, q4_2, q5_0, q5_1, n6_in, q6_0, n6_0, q7_0;

  TIELOx1_ASAP7_75t_R tie (.L(low));
  ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(low), .SE(scan_en), .GCLK(gated_clk));

  SDFHx1_ASAP7_75t_L f0_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(scan_out[0]));

  BUFx2_ASAP7_75t_R b1_in (.A(scan_in[1]), .Y(in1));
  SDFHx1_ASAP7_75t_L f1_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(in1), .QN(q1_0));
  SDFHx1_ASAP7_75t_L f1_1 (.CLK(clk), .D(q1_0), .SE(scan_en), .SI(q1_0), .QN(scan_out[1]));

  SDFHx1_ASAP7_75t_L f2_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[2]), .QN(q2_0));
  INVx1_ASAP7_75t_R i2_0 (.A(q2_0), .Y(n2_0));
  SDFHx1_ASAP7_75t_L f2_1 (.CLK(clk), .D(q2_0), .SE(scan_en), .SI(n2_0), .QN(q2_1));
  SDFHx1_ASAP7_75t_L f2_2 (.CLK(clk), .D(q2_1), .SE(scan_en), .SI(q2_1), .QN(scan_out[2]));

  SDFHx1_ASAP7_75t_L f3_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[3]), .QN(q3_0));
  HB4xp67_ASAP7_75t_R h3_hold (.A(q3_0), .Y(h3_0));
  SDFHx1_ASAP7_75t_L f3_1 (.CLK(clk), .D(q3_0), .SE(scan_en), .SI(h3_0), .QN(q3_1));
  INVx2_ASAP7_75t_L i3_out (.A(q3_1), .Y(scan_out[3]));

  SDFHx1_ASAP7_75t_L f4_0 (.CLK(gated_clk), .D(rst_n), .SE(scan_en), .SI(scan_in[4]), .QN(q4_0));
  SDFHx1_ASAP7_75t_L f4_1 (.CLK(gated_clk), .D(q4_0), .SE(scan_en), .SI(q4_0), .QN(q4_1));
  SDFHx1_ASAP7_75t_L f4_2 (.CLK(gated_clk), .D(q4_1), .SE(scan_en), .SI(q4_1), .QN(q4_2));
  SDFHx1_ASAP7_75t_L f4_3 (.CLK(gated_clk), .D(q4_2), .SE(scan_en), .SI(q4_2), .QN(scan_out[4]));

  SDFHx1_ASAP7_75t_L f5_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[5]), .QN(q5_0));
  SDFHx1_ASAP7_75t_L f5_1 (.CLK(clk), .D(rst_n), .SE(low), .SI(q5_0), .QN(q5_1));
  SDFHx1_ASAP7_75t_L f5_2 (.CLK(clk), .D(q5_1), .SE(scan_en), .SI(q5_1), .QN(scan_out[5]));

  INVx1_ASAP7_75t_SL i6_in (.A(scan_in[6]), .Y(n6_in));
  SDFHx1_ASAP7_75t_L f6_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(n6_in), .QN(q6_0));
  INVx1_ASAP7_75t_R i6_out (.A(q6_0), .Y(n6_0));
  BUFx2_ASAP7_75t_L b6_out (.A(n6_0), .Y(scan_out[6]));

  SDFHx1_ASAP7_75t_L f7_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[7]), .QN(q7_0));
  SDFHx1_ASAP7_75t_L f7_1 (.CLK(clk), .D(q7_0), .SE(scan_en), .SI(q7_0), .QN(scan_out[7]));
endmodule
