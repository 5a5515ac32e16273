// Larger of the absolute real and imaginary parts of a complex 40-bit value
module vt_magnitude (
  input  [79:0] value,
  output [39:0] result
);

  wire [39:0] real_part;
  wire [39:0] imaginary_part;

  assign real_part = value[39] ? (~value[39:0] + 40'd1) : value[39:0];
  assign imaginary_part = value[79] ? (~value[79:40] + 40'd1) : value[79:40];
  assign result = (real_part > imaginary_part) ? real_part : imaginary_part;

endmodule
