// Phase aligner. A CORDIC in vectoring mode turns the reference entry onto the
// positive real axis while the same micro-rotations turn 1/K into the factor
// exp(-j angle), one micro-rotation a cycle, so the factor is ready 19 cycles
// after the request. A reference whose CORDIC magnitude is under about 2^-8
// gives the factor 1 and the weak flag instead.
module vt_aligner (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             align_request,
  input      [35:0] align_reference,
  output reg        align_valid,
  output reg [35:0] align_factor,
  output reg        align_weak
);

  localparam [4:0] LAST_ITERATION = 5'd16;

  // 2^20 / K and K * 2^12 for the 17 micro-rotations
  localparam signed [21:0] UNIT_START = 22'sd636751;
  localparam signed [23:0] WEAK_LIMIT = 24'sd6745;

  // Start in the right half-plane
  wire signed [23:0] reference_real = {{2{align_reference[17]}}, align_reference[17:0], 4'd0};
  wire signed [23:0] reference_imag = {{2{align_reference[35]}}, align_reference[35:18], 4'd0};

  reg signed [23:0] start_x;
  reg signed [23:0] start_y;
  reg signed [21:0] start_u;
  reg signed [21:0] start_w;

  always @(*) begin
    if (!reference_real[23]) begin
      start_x = reference_real;
      start_y = reference_imag;
      start_u = UNIT_START;
      start_w = 22'sd0;
    end else if (!reference_imag[23]) begin
      start_x = reference_imag;
      start_y = -reference_real;
      start_u = 22'sd0;
      start_w = -UNIT_START;
    end else begin
      start_x = -reference_imag;
      start_y = reference_real;
      start_u = 22'sd0;
      start_w = UNIT_START;
    end
  end

  // Rotations. Each shifter has its own copy of the count, and the unit
  // rotation its own copy of the direction, to keep their fan-out off the loop.
  reg               rotating;
  reg [4:0]         shift_x;
  reg [4:0]         shift_y;
  reg [4:0]         shift_u;
  reg [4:0]         shift_w;
  reg               unit_counterclockwise;
  reg signed [23:0] x;
  reg signed [23:0] y;
  reg signed [21:0] u;
  reg signed [21:0] w;

  wire               counterclockwise = y[23];
  wire signed [23:0] x_step = x >>> shift_x;
  wire signed [23:0] y_step = y >>> shift_y;
  wire signed [21:0] u_step = u >>> shift_u;
  wire signed [21:0] w_step = w >>> shift_w;

  wire signed [23:0] x_next = x + (y_step ^ {24{counterclockwise}}) + {23'd0, counterclockwise};
  wire signed [23:0] y_next = y + (x_step ^ {24{!counterclockwise}}) + {23'd0, !counterclockwise};
  wire signed [21:0] u_next = u + (w_step ^ {22{unit_counterclockwise}}) + {21'd0, unit_counterclockwise};
  wire signed [21:0] w_next = w + (u_step ^ {22{!unit_counterclockwise}}) + {21'd0, !unit_counterclockwise};

  wire rotation_clk;

  vt_clock_gate u_rotation_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (align_request | rotating),
    .scan_en   (scan_en),
    .gated_clk (rotation_clk)
  );

  always @(posedge rotation_clk) begin
    if (align_request) begin
      x <= start_x;
      y <= start_y;
      u <= start_u;
      w <= start_w;
      unit_counterclockwise <= start_y[23];
      shift_x <= 5'd0;
      shift_y <= 5'd0;
      shift_u <= 5'd0;
      shift_w <= 5'd0;
    end else begin
      x <= x_next;
      y <= y_next;
      u <= u_next;
      w <= w_next;
      unit_counterclockwise <= y_next[23];
      shift_x <= shift_x + 5'd1;
      shift_y <= shift_y + 5'd1;
      shift_u <= shift_u + 5'd1;
      shift_w <= shift_w + 5'd1;
    end
  end

  // Sequencing
  reg finishing;

  always @(posedge clk) begin
    if (!reset_n) begin
      rotating <= 1'b0;
      finishing <= 1'b0;
    end else begin
      rotating <= align_request | (rotating & (shift_x != LAST_ITERATION));
      finishing <= rotating & !align_request & (shift_x == LAST_ITERATION);
    end
  end

  // Round to 16 fraction bits and test the magnitude
  wire        below_limit = x < WEAK_LIMIT;
  wire [17:0] rounded_real = u[21:4] + {17'd0, u[3]};
  wire [17:0] rounded_imag = w[21:4] + {17'd0, w[3]};

  wire result_clk;

  vt_clock_gate u_result_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (finishing),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always @(posedge result_clk) begin
    if (!reset_n | below_limit) begin
      align_factor <= {18'd0, 18'd65536};
    end else begin
      align_factor <= {rounded_imag, rounded_real};
    end
    align_weak <= reset_n & below_limit;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      align_valid <= 1'b0;
    end else begin
      align_valid <= finishing;
    end
  end

endmodule
