// Arithmetic shift with round half up and saturation to a narrower width
module vt_round #(
  parameter IN_WIDTH = 40,
  parameter OUT_WIDTH = 18,
  parameter LEFT_MAX = 0
) (
  input  [IN_WIDTH-1:0]  value,
  input  [5:0]           shift,
  output [OUT_WIDTH-1:0] result
);

  localparam WIDE = IN_WIDTH + LEFT_MAX + 1;

  // The shift is signed: a positive amount shifts right and rounds, a negative one shifts left.
  wire signed [IN_WIDTH-1:0] signed_value;
  wire                       left;
  wire [5:0]                 amount;

  assign signed_value = value;
  assign left = shift[5] & (LEFT_MAX > 0);
  assign amount = shift[5] ? (~shift + 6'd1) : shift;

  // Shifting by one less and halving after the increment gives floor((v + 2^(s-1)) / 2^s)
  // with an adder one bit wider than the input.
  wire signed [IN_WIDTH-1:0] partial;
  wire signed [IN_WIDTH:0]   incremented;
  wire signed [WIDE-1:0]     right_result;
  wire signed [WIDE-1:0]     left_result;
  wire signed [WIDE-1:0]     rounded;

  assign partial = (shift == 6'd0 | shift[5]) ? signed_value : (signed_value >>> (amount - 6'd1));
  assign incremented = {partial[IN_WIDTH-1], partial} + {{IN_WIDTH{1'b0}}, 1'b1};
  assign right_result = (shift == 6'd0 | shift[5]) ? {{(LEFT_MAX+1){partial[IN_WIDTH-1]}}, partial}
                      : {{LEFT_MAX{incremented[IN_WIDTH]}}, incremented >>> 1};
  assign left_result = {{(LEFT_MAX+1){signed_value[IN_WIDTH-1]}}, signed_value} <<< amount;
  assign rounded = left ? left_result : right_result;

  // Saturate
  wire too_high;
  wire too_low;

  wire beyond;

  assign beyond = left & (amount > LEFT_MAX) & (signed_value != {IN_WIDTH{1'b0}});
  assign too_high = beyond ? ~signed_value[IN_WIDTH-1] : ~rounded[WIDE-1] & (|rounded[WIDE-2:OUT_WIDTH-1]);
  assign too_low = beyond ? signed_value[IN_WIDTH-1] : rounded[WIDE-1] & ~(&rounded[WIDE-2:OUT_WIDTH-1]);

  assign result = too_high ? {1'b0, {(OUT_WIDTH-1){1'b1}}}
                : too_low ? {1'b1, {(OUT_WIDTH-1){1'b0}}}
                : rounded[OUT_WIDTH-1:0];

endmodule
