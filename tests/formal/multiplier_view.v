// View of the two-stage multiplier for the lane proof: its stages hold free values, which the
// proof makes equal in both lanes wherever both take equal inputs. That is the multiplier as an
// unknown function of its inputs, so the lane proof holds for any multiplier, and the real one is
// one of them. The registers keep the real module's names.
module vt_multiplier (
  input                    clk,
  input  signed [21:0]     a,
  input  signed [17:0]     b,
  input         [39:0]     addend,
  output reg signed [39:0] product
);

  (* keep *) wire [31:0] low_next;
  (* keep *) wire [30:0] high_next;
  (* keep *) wire [39:0] product_next;

  (* keep *) wire [79:0] inputs = {a, b, addend};
  (* keep *) reg signed [31:0] partial_low;
  (* keep *) reg signed [30:0] partial_high;

  always @(posedge clk) begin
    partial_low <= low_next;
    partial_high <= high_next;
    product <= product_next;
  end

endmodule
