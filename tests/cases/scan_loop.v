// Scan trace case: three flops chained in a ring of their own (expect "closed loop of 3 flops")
module wcs_vrf (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, b0, c0, c1, c2;

  SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L b_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b_1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0), .QN(scan_out[1]));
  SDFHx1_ASAP7_75t_L c_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(c2), .QN(c0));
  SDFHx1_ASAP7_75t_L c_1 (.CLK(clk), .D(c0), .SE(scan_en), .SI(c0), .QN(c1));
  SDFHx1_ASAP7_75t_L c_2 (.CLK(clk), .D(c1), .SE(scan_en), .SI(c1), .QN(c2));
endmodule
