// Memory word to 22-bit operand: 14 bits down for a covariance word, unchanged otherwise
module vt_operand (
  input  [31:0] value,
  input  [5:0]  shift,
  output [21:0] result
);

  wire [21:0] fourteen;
  wire [21:0] none;

  vt_round #(.IN_WIDTH(32), .OUT_WIDTH(22)) u_fourteen (
    .value  (value),
    .shift  (6'd14),
    .result (fourteen)
  );

  vt_saturate #(.IN_WIDTH(32), .OUT_WIDTH(22)) u_none (
    .value  (value),
    .result (none)
  );

  assign result = (shift == 6'd14) ? fourteen : none;

endmodule
