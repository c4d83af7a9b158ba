// Scan trace case: one QN drives the SI of both chains' second flops (expect "chain 0 forks")
module wcs_vrf (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, a0_buffered, b0;

  SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  BUFx2_ASAP7_75t_R a_hold (.A(a0), .Y(a0_buffered));
  SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L b_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b_1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(a0_buffered), .QN(scan_out[1]));
endmodule
