// Saturation of a signed value to a narrower width
module vt_saturate #(
  parameter IN_WIDTH = 40,
  parameter OUT_WIDTH = 22
) (
  input  [IN_WIDTH-1:0]  value,
  output [OUT_WIDTH-1:0] result
);

  wire too_high = ~value[IN_WIDTH-1] & (|value[IN_WIDTH-2:OUT_WIDTH-1]);
  wire too_low = value[IN_WIDTH-1] & ~(&value[IN_WIDTH-2:OUT_WIDTH-1]);

  assign result = too_high ? {1'b0, {(OUT_WIDTH-1){1'b1}}}
                : too_low ? {1'b1, {(OUT_WIDTH-1){1'b0}}}
                : value[OUT_WIDTH-1:0];

endmodule
