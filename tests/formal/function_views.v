// Views of the lane's arithmetic functions for the lane proof: each output is free in every cycle,
// and the proof makes it equal in both lanes wherever an instance takes equal inputs in both
// (write_miter.py --function-views). That is each function as an unknown one of its inputs, so
// the proof holds for any such function, the real ones among them.

module vt_round #(
  parameter IN_WIDTH = 40,
  parameter OUT_WIDTH = 18,
  parameter LEFT_MAX = 0
) (
  input  [IN_WIDTH-1:0]  value,
  input  [5:0]           shift,
  output [OUT_WIDTH-1:0] result
);

  (* keep *) wire [IN_WIDTH+5:0] view_inputs = {value, shift};
  (* keep *) wire [OUT_WIDTH-1:0] view_output = result;

endmodule

module vt_operand (
  input  [31:0] value,
  input  [5:0]  shift,
  output [21:0] result
);

  (* keep *) wire [37:0] view_inputs = {value, shift};
  (* keep *) wire [21:0] view_output = result;

endmodule

module vt_saturate #(
  parameter IN_WIDTH = 40,
  parameter OUT_WIDTH = 22
) (
  input  [IN_WIDTH-1:0]  value,
  output [OUT_WIDTH-1:0] result
);

  (* keep *) wire [IN_WIDTH-1:0] view_inputs = value;
  (* keep *) wire [OUT_WIDTH-1:0] view_output = result;

endmodule

module vt_magnitude (
  input  [79:0] value,
  output [39:0] result
);

  (* keep *) wire [79:0] view_inputs = value;
  (* keep *) wire [39:0] view_output = result;

endmodule
