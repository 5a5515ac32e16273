// Signed 22 x 18 multiplier in two pipeline stages
module vt_multiplier (
  input                    clk,
  input  signed [21:0]     a,
  input  signed [17:0]     b,
  input         [39:0]     addend,    // added in the final sum (a rounding half-unit)
  output reg signed [39:0] product
);

  // The broadcast operand is split in halves, so each stage holds about half of the array.
  wire signed [9:0] b_low;
  wire signed [8:0] b_high;

  assign b_low = {1'b0, b[8:0]};
  assign b_high = b[17:9];

  reg signed [31:0] partial_low;
  reg signed [30:0] partial_high;

  always @(posedge clk) begin
    partial_low <= a * b_low;
    partial_high <= a * b_high;
  end

  always @(posedge clk) begin
    product <= $signed({partial_high, 9'd0}) + $signed({{8{partial_low[31]}}, partial_low}) + $signed(addend);
  end

endmodule
