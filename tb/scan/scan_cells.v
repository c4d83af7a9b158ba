// Scan flops for the shift simulation, each the kit's RVT model with a delay on QN
`timescale 1ns/1ps

// The clock tree has no delay in this simulation, so a flop several buffers
// later on the tree could take its neighbour's new QN at the same edge and the
// chain would skip a stage. The 50 ps from clock to QN rules that out.
`define SCAN_FLOP(name, model) \
module name (QN, D, SE, SI, CLK); \
  output QN; \
  input D, SE, SI, CLK; \
  wire kit_qn; \
  model flop (.QN(kit_qn), .D(D), .SE(SE), .SI(SI), .CLK(CLK)); \
  assign #0.05 QN = kit_qn; \
endmodule

`SCAN_FLOP(SDFHx1_ASAP7_75t_L, SDFHx1_ASAP7_75t_R)
`SCAN_FLOP(SDFHx2_ASAP7_75t_L, SDFHx2_ASAP7_75t_R)
`SCAN_FLOP(SDFHx3_ASAP7_75t_L, SDFHx3_ASAP7_75t_R)
`SCAN_FLOP(SDFHx4_ASAP7_75t_L, SDFHx4_ASAP7_75t_R)
