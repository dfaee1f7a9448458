`timescale 1ns/1ps

// These replace the kit's sequential models. In a zero-delay run a clock buffer or clock gate
// lets a flop see its neighbour's new value in the same edge, so every storage output here
// changes 10 ps after its clock.

`define FLOP_QN(name, edge) \
module name (output reg QN, input D, input CLK); \
  always @(edge CLK) QN <= #0.01 ~D; \
endmodule

`define FLOP_Q(name, edge) \
module name (output reg Q, input D, input CLK); \
  always @(edge CLK) Q <= #0.01 D; \
endmodule

`define SCAN_FLOP(name, edge) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(edge CLK) QN <= #0.01 ~(SE ? SI : D); \
endmodule

`define LATCH(name, level) \
module name (output reg Q, input D, input CLK); \
  always @(CLK or D) if (CLK == level) Q <= #0.01 D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// ASYNCHRONOUS SET AND RESET
// SETN wins when both are low, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= #0.01 1'b0;
    else if (!RESETN) QN <= #0.01 1'b1;
    else QN <= #0.01 ~D;
endmodule

// FLOPS
`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// SCAN FLOPS
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// LATCHES
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// CLOCK GATES
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)
