// Simulation models of the kit's combinational cells that the RTL instantiates.
module INVx1_ASAP7_75t_L (
  input  A,
  output Y
);
  assign Y = ~A;
endmodule

module AO22x1_ASAP7_75t_L (
  input  A1,
  input  A2,
  input  B1,
  input  B2,
  output Y
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
