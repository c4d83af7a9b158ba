// Scan trace case: scan_out[1] is tied low, not stitched (expect "scan_out[1] is reached by no chain")
module wcs_vrf (clk, rst_n, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire a0, b0, b1;

  TIELOx1_ASAP7_75t_R tie (.L(scan_out[1]));
  SDFHx1_ASAP7_75t_L a_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_L a_1 (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_L b_0 (.CLK(clk), .D(rst_n), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_L b_1 (.CLK(clk), .D(b0), .SE(scan_en), .SI(b0), .QN(b1));
endmodule
