// Simulation stand-ins for the kit's SDFH scan flops, whose own models use sequential UDP tables

module SDFHx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx2_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx3_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx4_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx1_ASAP7_75t_SL (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx2_ASAP7_75t_SL (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx3_ASAP7_75t_SL (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx4_ASAP7_75t_SL (
  input  CLK,
  input  D,
  input  SE,
  input  SI,
  output reg QN
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule
