// Two-flop synchronizer for independent single bits
module vt_sync #(
  parameter WIDTH = 1
) (
  input                  clk,
  input      [WIDTH-1:0] d,
  output     [WIDTH-1:0] q
);

  // No reset, so the foreign bit is the only thing that reaches the first stage.
  reg [WIDTH-1:0] stage1;
  reg [WIDTH-1:0] stage2;

  always @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  assign q = stage2;

endmodule
