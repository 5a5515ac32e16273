// Integrated clock gate, held open while its domain is in reset
module vt_clock_gate (
  input  clk,
  input  reset_n,
  input  enable,
  input  scan_en,
  output gated_clk
);

  // Gated registers must see clock edges during reset, or their synchronous reset never acts.
  wire open;
  assign open = enable | ~reset_n;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
