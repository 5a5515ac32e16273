// Model-checker stand-in for the kit's DFFASRHQNx1 flop (QN only, RESETN drives QN high, SETN
// low). The front end takes one asynchronous control a flop, so both clears form one, which
// is exact while RESETN and SETN are never low together, as in every use in the design.
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  wire clear;
  reg  state;
  assign clear = !RESETN | !SETN;

  always @(posedge CLK or posedge clear) begin
    if (clear) begin
      state <= !RESETN;
    end else begin
      state <= !D;
    end
  end

  assign QN = clear ? !RESETN : state;

endmodule
