// Simulation stand-in for the kit's DFFASRHQNx1 flop (QN only, RESETN drives QN high, SETN low)
module DFFASRHQNx1_ASAP7_75t_L (
  input  CLK,
  input  D,
  input  RESETN,
  input  SETN,
  output QN
);

  reg state;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      state <= 1'b1;
    end else if (!SETN) begin
      state <= 1'b0;
    end else begin
      state <= ~D;
    end
  end

  // The clears act on their level, also before any edge.
  assign QN = !RESETN ? 1'b1 : (!SETN ? 1'b0 : state);

endmodule
