// Energy and 16-PSK phase of one DFT coefficient per cycle, each stage clocked only for a valid one
module vt_coefficient_pipe (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             in_valid,
  input      [35:0] in_coefficient,
  output reg        out_valid,
  output reg [35:0] out_energy,
  output reg [3:0]  out_phase
);

  // Carry-save step: sum in the low half, carry in the high half
  function [71:0] carry_save;
    input [35:0] a;
    input [35:0] b;
    input [35:0] c;
    begin
      carry_save[35:0] = a ^ b ^ c;
      carry_save[71:36] = {(a[34:0] & b[34:0]) | (a[34:0] & c[34:0]) | (b[34:0] & c[34:0]), 1'b0};
    end
  endfunction

  // Sign of a + b: the carry into bit 35 is set exactly when the low parts
  // of a exceed the complement of the low parts of b
  function sum_negative;
    input [35:0] a;
    input [35:0] b;
    begin
      sum_negative = a[35] ^ b[35] ^ (a[34:0] > ~b[34:0]);
    end
  endfunction

  // Input register
  reg        valid_0;
  reg [17:0] real_0;
  reg [17:0] imag_0;

  wire [3:0] stage_clk;

  vt_clock_gate u_gate_0 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[0])
  );

  always @(posedge clk) begin
    valid_0 <= in_valid & reset_n;
  end

  always @(posedge stage_clk[0]) begin
    real_0 <= in_coefficient[17:0];
    imag_0 <= in_coefficient[35:18];
  end

  // Magnitudes and octant fold
  wire [17:0] real_magnitude = real_0[17] ? 18'd0 - real_0 : real_0;
  wire [17:0] imag_magnitude = imag_0[17] ? 18'd0 - imag_0 : imag_0;
  wire        swap = imag_magnitude > real_magnitude;

  reg        valid_1;
  reg [17:0] large_1;
  reg [17:0] small_1;
  reg        swap_1;
  reg        real_negative_1;
  reg        imag_negative_1;

  vt_clock_gate u_gate_1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_0),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  always @(posedge clk) begin
    valid_1 <= valid_0 & reset_n;
  end

  always @(posedge stage_clk[1]) begin
    large_1 <= swap ? imag_magnitude : real_magnitude;
    small_1 <= swap ? real_magnitude : imag_magnitude;
    swap_1 <= swap;
    real_negative_1 <= real_0[17];
    imag_negative_1 <= imag_0[17];
  end

  // Partial squares, high * 2^18 + low side by side and the cross term apart
  wire [17:0] large_high = large_1[17:9] * large_1[17:9];
  wire [17:0] large_low = large_1[8:0] * large_1[8:0];
  wire [17:0] small_high = small_1[17:9] * small_1[17:9];
  wire [17:0] small_low = small_1[8:0] * small_1[8:0];

  reg        valid_2;
  reg [17:0] large_2;
  reg [17:0] small_2;
  reg [35:0] large_outer_2;
  reg [17:0] large_cross_2;
  reg [35:0] small_outer_2;
  reg [17:0] small_cross_2;
  reg        swap_2;
  reg        real_negative_2;
  reg        imag_negative_2;

  vt_clock_gate u_gate_2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[2])
  );

  always @(posedge clk) begin
    valid_2 <= valid_1 & reset_n;
  end

  always @(posedge stage_clk[2]) begin
    large_outer_2 <= {large_high, large_low};
    large_cross_2 <= large_1[17:9] * large_1[8:0];
    small_outer_2 <= {small_high, small_low};
    small_cross_2 <= small_1[17:9] * small_1[8:0];
    large_2 <= large_1;
    small_2 <= small_1;
    swap_2 <= swap_1;
    real_negative_2 <= real_negative_1;
    imag_negative_2 <= imag_negative_1;
  end

  // Sector tests: small * 2^16 against large * 13036 and large * 43790, the
  // constants round(2^16 tan(pi/16)) and round(2^16 tan(3 pi/16)) in signed
  // digits. We reduce each difference large * T - small * 2^16 in carry-save
  // form by hand and resolve only its sign, because synthesis builds a plain
  // sum of shifted terms as a chain of adders. The +1 of every negated term is
  // collected into the empty low bits of one positive term.
  wire [35:0] small_term = {2'd0, small_2, 16'd0};
  wire [35:0] large_wide = {18'd0, large_2};

  // 2^14 - 2^12 + 2^9 + 2^8 - 2^4 - 2^2, four negated terms
  wire [71:0] first_1a = carry_save(large_wide << 14, ~(large_wide << 12), large_wide << 9);
  wire [71:0] first_1b = carry_save((large_wide << 8) | 36'd4, ~(large_wide << 4), ~(large_wide << 2));
  wire [71:0] first_1c = carry_save(first_1a[35:0], first_1a[71:36], first_1b[35:0]);
  wire [71:0] first_1d = carry_save(first_1c[35:0], first_1c[71:36], first_1b[71:36]);
  wire [71:0] first_1e = carry_save(first_1d[35:0], first_1d[71:36], ~small_term);
  wire        below_1 = sum_negative(first_1e[35:0], first_1e[71:36]);

  // 2^16 - 2^14 - 2^12 - 2^10 - 2^8 + 2^4 - 2^1, six negated terms
  wire [71:0] first_3a = carry_save(large_wide << 16, ~(large_wide << 14), ~(large_wide << 12));
  wire [71:0] first_3b = carry_save(~(large_wide << 10), ~(large_wide << 8), (large_wide << 4) | 36'd6);
  wire [71:0] first_3c = carry_save(first_3a[35:0], first_3a[71:36], first_3b[35:0]);
  wire [71:0] first_3d = carry_save(first_3b[71:36], ~(large_wide << 1), ~small_term);
  wire [71:0] first_3e = carry_save(first_3c[35:0], first_3c[71:36], first_3d[35:0]);
  wire [71:0] first_3f = carry_save(first_3e[35:0], first_3e[71:36], first_3d[71:36]);
  wire        below_3 = sum_negative(first_3f[35:0], first_3f[71:36]);

  // Energy
  wire [71:0] energy_a = carry_save(large_outer_2, small_outer_2, {8'd0, large_cross_2, 10'd0});
  wire [71:0] energy_b = carry_save(energy_a[35:0], energy_a[71:36], {8'd0, small_cross_2, 10'd0});

  reg above_1_3;
  reg above_3_3;
  reg swap_3;
  reg real_negative_3;
  reg imag_negative_3;

  vt_clock_gate u_gate_3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[3])
  );

  always @(posedge clk) begin
    out_valid <= valid_2 & reset_n;
  end

  always @(posedge stage_clk[3]) begin
    out_energy <= energy_b[35:0] + energy_b[71:36];
    above_1_3 <= below_1;
    above_3_3 <= below_3;
    swap_3 <= swap_2;
    real_negative_3 <= real_negative_2;
    imag_negative_3 <= imag_negative_2;
  end

  // Phase unfold
  wire [3:0] octant = {3'd0, above_1_3} + {3'd0, above_3_3};
  wire [3:0] quadrant = swap_3 ? 4'd4 - octant : octant;

  always @(*) begin
    case ({real_negative_3, imag_negative_3})
      2'b10: out_phase = 4'd8 - quadrant;
      2'b11: out_phase = 4'd8 + quadrant;
      2'b01: out_phase = 4'd0 - quadrant;
      default: out_phase = quadrant;
    endcase
  end

endmodule
