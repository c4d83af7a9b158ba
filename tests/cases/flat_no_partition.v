// A partition netlist whose module is not wcs_vrf, so that wcs_top cannot link
module wcs_vrf_spare (clk, q);
  input clk;
  output q;

  DFFHQNx1_ASAP7_75t_L r (.CLK(clk), .D(q), .QN(q));
endmodule
