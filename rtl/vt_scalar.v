// Scalar unit: pivot reciprocals, inverse square roots and the quotient arithmetic
//
// The pivot path is a six-stage pipeline from the hub's diagonal to the packed reciprocal, with both
// of its Newton products on the unit's one multiplier. A pivot may follow another in any cycle but
// the second, since two pivots two cycles apart would need the multiplier's operand registers at
// once; the sequencer keeps them at least 13 cycles apart. Operations run one at a time, load the
// multiplier in cycles when no pivot does, and take every data-dependent shift through one funnel
// shifter that rounds half up as rnd(x, k) = (floor(x * 2^(1-k)) + 1) / 2.
module vt_scalar (
  input             clk,
  input             reset_n,
  input             scan_en,

  // Pivot path
  input             pivot_valid,
  input      [21:0] pivot_value,
  output reg        reciprocal_valid,
  output reg        reciprocal_positive,
  output     [35:0] reciprocal_value,

  // Operations
  input      [3:0]  operation,
  input             start,
  output reg        done,
  input      [47:0] sum,
  input      [39:0] maximum,
  input      [7:0]  block_exponent,

  // Results
  output reg        layer_empty,
  output reg [21:0] mu_operand,
  output     [21:0] sigma_operand,
  output reg [21:0] lambda_operand,
  output     [5:0]  renormalize_shift,
  output reg        norm_zero,
  output     [17:0] norm_mantissa,
  output     [5:0]  norm_shift,
  output reg        strength_valid,
  output reg [9:0]  strength
);

  localparam OP_TRACE = 4'd0;
  localparam OP_MU = 4'd1;
  localparam OP_SHIFT_Z = 4'd2;
  localparam OP_SHIFT_U = 4'd3;
  localparam OP_SHIFT_W = 4'd4;
  localparam OP_RHO = 4'd5;
  localparam OP_SIGMA = 4'd6;
  localparam OP_NORM = 4'd7;
  localparam OP_UPDATE = 4'd8;
  localparam OP_EMPTY_LAMBDA = 4'd10;
  localparam OP_SHIFT = 4'd11;

  // Reciprocal seeds, the nearest integer to 2^19 / (257 + 2t)
  function [10:0] reciprocal_seed;
    input [6:0] index;
    begin
      case (index)
        7'd0: reciprocal_seed = 11'd2040;
        7'd1: reciprocal_seed = 11'd2024;
        7'd2: reciprocal_seed = 11'd2009;
        7'd3: reciprocal_seed = 11'd1993;
        7'd4: reciprocal_seed = 11'd1978;
        7'd5: reciprocal_seed = 11'd1964;
        7'd6: reciprocal_seed = 11'd1949;
        7'd7: reciprocal_seed = 11'd1935;
        7'd8: reciprocal_seed = 11'd1920;
        7'd9: reciprocal_seed = 11'd1907;
        7'd10: reciprocal_seed = 11'd1893;
        7'd11: reciprocal_seed = 11'd1879;
        7'd12: reciprocal_seed = 11'd1866;
        7'd13: reciprocal_seed = 11'd1853;
        7'd14: reciprocal_seed = 11'd1840;
        7'd15: reciprocal_seed = 11'd1827;
        7'd16: reciprocal_seed = 11'd1814;
        7'd17: reciprocal_seed = 11'd1802;
        7'd18: reciprocal_seed = 11'd1789;
        7'd19: reciprocal_seed = 11'd1777;
        7'd20: reciprocal_seed = 11'd1765;
        7'd21: reciprocal_seed = 11'd1753;
        7'd22: reciprocal_seed = 11'd1742;
        7'd23: reciprocal_seed = 11'd1730;
        7'd24: reciprocal_seed = 11'd1719;
        7'd25: reciprocal_seed = 11'd1708;
        7'd26: reciprocal_seed = 11'd1697;
        7'd27: reciprocal_seed = 11'd1686;
        7'd28: reciprocal_seed = 11'd1675;
        7'd29: reciprocal_seed = 11'd1664;
        7'd30: reciprocal_seed = 11'd1654;
        7'd31: reciprocal_seed = 11'd1644;
        7'd32: reciprocal_seed = 11'd1633;
        7'd33: reciprocal_seed = 11'd1623;
        7'd34: reciprocal_seed = 11'd1613;
        7'd35: reciprocal_seed = 11'd1603;
        7'd36: reciprocal_seed = 11'd1594;
        7'd37: reciprocal_seed = 11'd1584;
        7'd38: reciprocal_seed = 11'd1574;
        7'd39: reciprocal_seed = 11'd1565;
        7'd40: reciprocal_seed = 11'd1556;
        7'd41: reciprocal_seed = 11'd1547;
        7'd42: reciprocal_seed = 11'd1538;
        7'd43: reciprocal_seed = 11'd1529;
        7'd44: reciprocal_seed = 11'd1520;
        7'd45: reciprocal_seed = 11'd1511;
        7'd46: reciprocal_seed = 11'd1502;
        7'd47: reciprocal_seed = 11'd1494;
        7'd48: reciprocal_seed = 11'd1485;
        7'd49: reciprocal_seed = 11'd1477;
        7'd50: reciprocal_seed = 11'd1469;
        7'd51: reciprocal_seed = 11'd1460;
        7'd52: reciprocal_seed = 11'd1452;
        7'd53: reciprocal_seed = 11'd1444;
        7'd54: reciprocal_seed = 11'd1436;
        7'd55: reciprocal_seed = 11'd1429;
        7'd56: reciprocal_seed = 11'd1421;
        7'd57: reciprocal_seed = 11'd1413;
        7'd58: reciprocal_seed = 11'd1406;
        7'd59: reciprocal_seed = 11'd1398;
        7'd60: reciprocal_seed = 11'd1391;
        7'd61: reciprocal_seed = 11'd1383;
        7'd62: reciprocal_seed = 11'd1376;
        7'd63: reciprocal_seed = 11'd1369;
        7'd64: reciprocal_seed = 11'd1362;
        7'd65: reciprocal_seed = 11'd1355;
        7'd66: reciprocal_seed = 11'd1348;
        7'd67: reciprocal_seed = 11'd1341;
        7'd68: reciprocal_seed = 11'd1334;
        7'd69: reciprocal_seed = 11'd1327;
        7'd70: reciprocal_seed = 11'd1321;
        7'd71: reciprocal_seed = 11'd1314;
        7'd72: reciprocal_seed = 11'd1307;
        7'd73: reciprocal_seed = 11'd1301;
        7'd74: reciprocal_seed = 11'd1295;
        7'd75: reciprocal_seed = 11'd1288;
        7'd76: reciprocal_seed = 11'd1282;
        7'd77: reciprocal_seed = 11'd1276;
        7'd78: reciprocal_seed = 11'd1269;
        7'd79: reciprocal_seed = 11'd1263;
        7'd80: reciprocal_seed = 11'd1257;
        7'd81: reciprocal_seed = 11'd1251;
        7'd82: reciprocal_seed = 11'd1245;
        7'd83: reciprocal_seed = 11'd1239;
        7'd84: reciprocal_seed = 11'd1234;
        7'd85: reciprocal_seed = 11'd1228;
        7'd86: reciprocal_seed = 11'd1222;
        7'd87: reciprocal_seed = 11'd1216;
        7'd88: reciprocal_seed = 11'd1211;
        7'd89: reciprocal_seed = 11'd1205;
        7'd90: reciprocal_seed = 11'd1200;
        7'd91: reciprocal_seed = 11'd1194;
        7'd92: reciprocal_seed = 11'd1189;
        7'd93: reciprocal_seed = 11'd1183;
        7'd94: reciprocal_seed = 11'd1178;
        7'd95: reciprocal_seed = 11'd1173;
        7'd96: reciprocal_seed = 11'd1168;
        7'd97: reciprocal_seed = 11'd1163;
        7'd98: reciprocal_seed = 11'd1157;
        7'd99: reciprocal_seed = 11'd1152;
        7'd100: reciprocal_seed = 11'd1147;
        7'd101: reciprocal_seed = 11'd1142;
        7'd102: reciprocal_seed = 11'd1137;
        7'd103: reciprocal_seed = 11'd1132;
        7'd104: reciprocal_seed = 11'd1128;
        7'd105: reciprocal_seed = 11'd1123;
        7'd106: reciprocal_seed = 11'd1118;
        7'd107: reciprocal_seed = 11'd1113;
        7'd108: reciprocal_seed = 11'd1108;
        7'd109: reciprocal_seed = 11'd1104;
        7'd110: reciprocal_seed = 11'd1099;
        7'd111: reciprocal_seed = 11'd1095;
        7'd112: reciprocal_seed = 11'd1090;
        7'd113: reciprocal_seed = 11'd1085;
        7'd114: reciprocal_seed = 11'd1081;
        7'd115: reciprocal_seed = 11'd1077;
        7'd116: reciprocal_seed = 11'd1072;
        7'd117: reciprocal_seed = 11'd1068;
        7'd118: reciprocal_seed = 11'd1063;
        7'd119: reciprocal_seed = 11'd1059;
        7'd120: reciprocal_seed = 11'd1055;
        7'd121: reciprocal_seed = 11'd1051;
        7'd122: reciprocal_seed = 11'd1046;
        7'd123: reciprocal_seed = 11'd1042;
        7'd124: reciprocal_seed = 11'd1038;
        7'd125: reciprocal_seed = 11'd1034;
        7'd126: reciprocal_seed = 11'd1030;
        7'd127: reciprocal_seed = 11'd1026;
        default: reciprocal_seed = 11'd0;
      endcase
    end
  endfunction

  // Inverse square root seeds, the nearest integer to 2^12.5 / sqrt(t + 1/2); t is at least 32
  function [9:0] invsqrt_seed;
    input [6:0] index;
    begin
      case (index)
        7'd32: invsqrt_seed = 10'd1016;
        7'd33: invsqrt_seed = 10'd1001;
        7'd34: invsqrt_seed = 10'd986;
        7'd35: invsqrt_seed = 10'd972;
        7'd36: invsqrt_seed = 10'd959;
        7'd37: invsqrt_seed = 10'd946;
        7'd38: invsqrt_seed = 10'd934;
        7'd39: invsqrt_seed = 10'd922;
        7'd40: invsqrt_seed = 10'd910;
        7'd41: invsqrt_seed = 10'd899;
        7'd42: invsqrt_seed = 10'd889;
        7'd43: invsqrt_seed = 10'd878;
        7'd44: invsqrt_seed = 10'd868;
        7'd45: invsqrt_seed = 10'd859;
        7'd46: invsqrt_seed = 10'd849;
        7'd47: invsqrt_seed = 10'd840;
        7'd48: invsqrt_seed = 10'd832;
        7'd49: invsqrt_seed = 10'd823;
        7'd50: invsqrt_seed = 10'd815;
        7'd51: invsqrt_seed = 10'd807;
        7'd52: invsqrt_seed = 10'd799;
        7'd53: invsqrt_seed = 10'd792;
        7'd54: invsqrt_seed = 10'd785;
        7'd55: invsqrt_seed = 10'd778;
        7'd56: invsqrt_seed = 10'd771;
        7'd57: invsqrt_seed = 10'd764;
        7'd58: invsqrt_seed = 10'd757;
        7'd59: invsqrt_seed = 10'd751;
        7'd60: invsqrt_seed = 10'd745;
        7'd61: invsqrt_seed = 10'd739;
        7'd62: invsqrt_seed = 10'd733;
        7'd63: invsqrt_seed = 10'd727;
        7'd64: invsqrt_seed = 10'd721;
        7'd65: invsqrt_seed = 10'd716;
        7'd66: invsqrt_seed = 10'd710;
        7'd67: invsqrt_seed = 10'd705;
        7'd68: invsqrt_seed = 10'd700;
        7'd69: invsqrt_seed = 10'd695;
        7'd70: invsqrt_seed = 10'd690;
        7'd71: invsqrt_seed = 10'd685;
        7'd72: invsqrt_seed = 10'd680;
        7'd73: invsqrt_seed = 10'd676;
        7'd74: invsqrt_seed = 10'd671;
        7'd75: invsqrt_seed = 10'd667;
        7'd76: invsqrt_seed = 10'd662;
        7'd77: invsqrt_seed = 10'd658;
        7'd78: invsqrt_seed = 10'd654;
        7'd79: invsqrt_seed = 10'd650;
        7'd80: invsqrt_seed = 10'd646;
        7'd81: invsqrt_seed = 10'd642;
        7'd82: invsqrt_seed = 10'd638;
        7'd83: invsqrt_seed = 10'd634;
        7'd84: invsqrt_seed = 10'd630;
        7'd85: invsqrt_seed = 10'd626;
        7'd86: invsqrt_seed = 10'd623;
        7'd87: invsqrt_seed = 10'd619;
        7'd88: invsqrt_seed = 10'd616;
        7'd89: invsqrt_seed = 10'd612;
        7'd90: invsqrt_seed = 10'd609;
        7'd91: invsqrt_seed = 10'd606;
        7'd92: invsqrt_seed = 10'd602;
        7'd93: invsqrt_seed = 10'd599;
        7'd94: invsqrt_seed = 10'd596;
        7'd95: invsqrt_seed = 10'd593;
        7'd96: invsqrt_seed = 10'd590;
        7'd97: invsqrt_seed = 10'd587;
        7'd98: invsqrt_seed = 10'd584;
        7'd99: invsqrt_seed = 10'd581;
        7'd100: invsqrt_seed = 10'd578;
        7'd101: invsqrt_seed = 10'd575;
        7'd102: invsqrt_seed = 10'd572;
        7'd103: invsqrt_seed = 10'd569;
        7'd104: invsqrt_seed = 10'd567;
        7'd105: invsqrt_seed = 10'd564;
        7'd106: invsqrt_seed = 10'd561;
        7'd107: invsqrt_seed = 10'd559;
        7'd108: invsqrt_seed = 10'd556;
        7'd109: invsqrt_seed = 10'd554;
        7'd110: invsqrt_seed = 10'd551;
        7'd111: invsqrt_seed = 10'd549;
        7'd112: invsqrt_seed = 10'd546;
        7'd113: invsqrt_seed = 10'd544;
        7'd114: invsqrt_seed = 10'd541;
        7'd115: invsqrt_seed = 10'd539;
        7'd116: invsqrt_seed = 10'd537;
        7'd117: invsqrt_seed = 10'd534;
        7'd118: invsqrt_seed = 10'd532;
        7'd119: invsqrt_seed = 10'd530;
        7'd120: invsqrt_seed = 10'd528;
        7'd121: invsqrt_seed = 10'd526;
        7'd122: invsqrt_seed = 10'd523;
        7'd123: invsqrt_seed = 10'd521;
        7'd124: invsqrt_seed = 10'd519;
        7'd125: invsqrt_seed = 10'd517;
        7'd126: invsqrt_seed = 10'd515;
        7'd127: invsqrt_seed = 10'd513;
        default: invsqrt_seed = 10'd0;
      endcase
    end
  endfunction

  // Number of bits of an unsigned value
  function [5:0] length_of;
    input [47:0] value;
    integer position;
    begin
      length_of = 6'd0;
      for (position = 0; position < 48; position = position + 1) begin
        if (value[position]) begin
          length_of = position + 1;
        end
      end
    end
  endfunction

  function signed [21:0] saturate_22;
    input signed [33:0] value;
    begin
      if (value > 34'sd2097151) begin
        saturate_22 = 22'sd2097151;
      end else if (value < -34'sd2097152) begin
        saturate_22 = -22'sd2097152;
      end else begin
        saturate_22 = value[21:0];
      end
    end
  endfunction

  function signed [17:0] saturate_18;
    input signed [33:0] value;
    begin
      if (value > 34'sd131071) begin
        saturate_18 = 18'sd131071;
      end else if (value < -34'sd131072) begin
        saturate_18 = -18'sd131072;
      end else begin
        saturate_18 = value[17:0];
      end
    end
  endfunction

  function [5:0] clamp_amount;
    input signed [7:0] value;
    begin
      if (value < 8'sd0) begin
        clamp_amount = 6'd0;
      end else if (value > 8'sd63) begin
        clamp_amount = 6'd63;
      end else begin
        clamp_amount = value[5:0];
      end
    end
  endfunction

  // Operation states, one-hot
  localparam IDLE = 0;
  localparam NORMALIZE = 1;
  localparam PRODUCT = 2;
  localparam LOAD_CORRECTION = 3;
  localparam CORRECTION = 4;
  localparam LOAD_ESTIMATE = 5;
  localparam ESTIMATE = 6;
  localparam LOAD_PRODUCT = 7;
  localparam FINISH = 8;
  localparam LOAD_ROOT = 9;
  localparam ROOT = 10;
  localparam ROOT_ROUND = 11;
  localparam UPDATE_AGREE = 12;
  localparam UPDATE_PRODUCT = 13;
  localparam UPDATE_MU = 14;

  reg [14:0] state;
  reg [14:0] state_next;
  reg        second_step;
  reg        root_wanted;

  wire idle_start = start & state[IDLE];
  wire run_trace = idle_start & (operation == OP_TRACE);
  wire run_mu = idle_start & (operation == OP_MU);
  wire run_shift = idle_start & ((operation == OP_SHIFT_Z) | (operation == OP_SHIFT_U)
                                 | (operation == OP_SHIFT_W) | (operation == OP_SHIFT));
  wire run_sigma = idle_start & (operation == OP_SIGMA);
  wire run_root = idle_start & ((operation == OP_RHO) | (operation == OP_NORM));
  wire run_update = idle_start & (operation == OP_UPDATE);
  wire run_lambda = idle_start & operation[3] & (operation != OP_UPDATE) & (operation != OP_SHIFT);
  wire sum_zero = (sum == 48'd0);

  // Pivot path, stage 1: sign and the floored magnitude
  reg        valid_1;
  reg        positive_1;
  reg [21:0] magnitude_1;

  wire        pivot_negative = pivot_value[21];
  wire [21:0] pivot_magnitude = pivot_negative ? (~pivot_value + 22'd1) : pivot_value;
  wire        pivot_small = (pivot_magnitude < 22'd32);
  wire        clock_1;

  vt_clock_gate u_gate_1 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (pivot_valid),
    .scan_en   (scan_en),
    .gated_clk (clock_1)
  );

  always @(posedge clock_1) begin
    positive_1 <= ~pivot_negative & (pivot_value != 22'd0);
    magnitude_1 <= pivot_small ? 22'd32 : pivot_magnitude;
  end

  // Stage 2: normalize to 18 bits and look up the seed. The mantissa below its top bit, which is
  // always set, and the seed go into the shared multiplier's operand registers.
  reg        valid_2;
  reg        positive_2;
  reg [4:0]  length_2;
  reg [10:0] seed_2;

  wire [5:0]  length_1 = length_of({26'd0, magnitude_1});
  wire [21:0] justified_1 = magnitude_1 << (6'd22 - length_1);
  wire [10:0] seed_1 = reciprocal_seed(justified_1[20:14]);
  wire        clock_2;

  vt_clock_gate u_gate_2 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_1),
    .scan_en   (scan_en),
    .gated_clk (clock_2)
  );

  always @(posedge clock_2) begin
    positive_2 <= positive_1;
    length_2 <= length_1[4:0];
    seed_2 <= seed_1;
  end

  // Stage 3: the seed times the mantissa on the shared multiplier, kept as the part above bit 11
  // and a borrow against the 2^10 of the rounding
  reg        valid_3;
  reg        positive_3;
  reg [4:0]  length_3;
  reg [10:0] seed_3;
  reg [16:0] product_3;
  reg        borrow_3;

  wire signed [35:0] multiplier_result;
  wire               clock_3;

  vt_clock_gate u_gate_3 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_2),
    .scan_en   (scan_en),
    .gated_clk (clock_3)
  );

  always @(posedge clock_3) begin
    positive_3 <= positive_2;
    length_3 <= length_2;
    seed_3 <= seed_2;
    product_3 <= multiplier_result[27:11];
    borrow_3 <= (multiplier_result[10:0] > 11'd1024);
  end

  // Stage 4: the Newton correction h = rnd(2^29 - xm * y0, 11) with xm = 2^17 + normal, that is
  // 2^18 - 64 * y0 - product - borrow, which lies in [2^16, 2^18). It goes straight into the
  // shared multiplier's operand registers.
  reg        valid_4;
  reg        positive_4;
  reg [4:0]  length_4;

  wire [18:0] correction_3 = 19'h40000 - {2'd0, seed_3, 6'd0} - {2'd0, product_3} - {18'd0, borrow_3};
  wire        clock_4;

  vt_clock_gate u_gate_4 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_3),
    .scan_en   (scan_en),
    .gated_clk (clock_4)
  );

  always @(posedge clock_4) begin
    positive_4 <= positive_3;
    length_4 <= length_3;
  end

  // Stage 5: rnd(y0 * h, 11) on the shared multiplier. It never exceeds 2^17 - 2, so the
  // model's clip to 2^17 - 1 cannot act and is left out.
  reg        valid_5;
  reg        positive_5;
  reg [4:0]  length_5;
  reg [16:0] mantissa_5;

  wire clock_5;

  vt_clock_gate u_gate_5 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_4),
    .scan_en   (scan_en),
    .gated_clk (clock_5)
  );

  always @(posedge clock_5) begin
    positive_5 <= positive_4;
    length_5 <= length_4;
    mantissa_5 <= multiplier_result[27:11];
  end

  // Stage 6: pack with the pivot's sign, held until the next pivot
  reg [4:0]  length_6;
  reg [17:0] mantissa_6;
  wire       clock_6;

  vt_clock_gate u_gate_6 (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_5),
    .scan_en   (scan_en),
    .gated_clk (clock_6)
  );

  always @(posedge clock_6) begin
    if (!reset_n) begin
      reciprocal_positive <= 1'b0;
      length_6 <= 5'd0;
      mantissa_6 <= 18'd0;
    end else begin
      reciprocal_positive <= positive_5;
      length_6 <= length_5;
      mantissa_6 <= positive_5 ? {1'b0, mantissa_5} : (~{1'b0, mantissa_5} + 18'd1);
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
      valid_4 <= 1'b0;
      valid_5 <= 1'b0;
      reciprocal_valid <= 1'b0;
    end else begin
      valid_1 <= pivot_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
      valid_4 <= valid_3;
      valid_5 <= valid_4;
      reciprocal_valid <= valid_5;
    end
  end

  assign reciprocal_value = {12'd0, 1'b0, length_6, mantissa_6};

  // Held values
  reg signed [48:0] margin;
  reg signed [7:0]  exponent;
  reg signed [47:0] mu;
  reg signed [47:0] rho;
  reg [4:0]         shift_z;
  reg [4:0]         shift_u;
  reg [4:0]         shift_w;
  reg [4:0]         renormalize_held;
  reg [20:0]        sigma_held;
  reg signed [4:0]  half_exponent;
  reg [16:0]        norm_held;
  reg [4:0]         norm_shift_held;

  assign sigma_operand = {1'b0, sigma_held};
  assign renormalize_shift = {1'b0, renormalize_held};
  assign norm_mantissa = {1'b0, norm_held};
  assign norm_shift = {1'b0, norm_shift_held};

  // Working registers: the last product or the captured sum, the inverse square root's mantissa xm,
  // the estimate y and the funnel amount
  reg signed [47:0] work;
  reg signed [18:0] factor;
  reg [16:0]        estimate;
  reg [5:0]         amount;

  wire [17:0] work_rounded = second_step ? work[34:17] : work[27:10];
  wire [16:0] first_estimate = work[26:10];
  wire [16:0] last_estimate = work[34] ? 17'h1FFFF : work[33:17];

  // Funnel shifter: floor(x * 2^(28 - amount)) kept to 49 bits, then the rounding add. The
  // estimate enters shifted left by 3, so that every shift of a result that fits 48 bits lies in
  // [-35, 28]; a smaller one rounds to zero, like the clamped amount 63.
  wire signed [48:0] funnel_input = state[UPDATE_PRODUCT] ? {29'd0, estimate, 3'd0} : {work[47], work};
  wire signed [76:0] funnel_wide = {funnel_input, 28'd0};
  wire signed [76:0] funnel_shifted = funnel_wide >>> amount;
  wire [48:0]        funnel = funnel_shifted[48:0];
  wire [48:0]        round_addend = state[UPDATE_MU] ? {11'd0, sigma_held, 17'd0} : 49'd0;
  wire [48:0]        round_total = funnel + round_addend + 49'd1;
  wire [47:0]        rounded = round_total[48:1];

  // The agreement c = sat18(rnd(sum, 15)) of the quotient update
  wire signed [17:0] agreement = saturate_18(rounded[33:0]);

  // Shared multiplier: registered operands a and b and the addend that they were loaded with
  reg signed [18:0] multiplier_a;
  reg [16:0]        multiplier_b;
  reg               addend_low;
  reg               addend_high;
  reg               addend_three_low;
  reg               addend_three_high;

  // Addends: 2^(q-1) for the rounding, and 3 * 2^(16+q) + 2^(q-1) for the correction, whose
  // factor -f is negated as it is loaded
  wire [35:0] multiplier_addend = ({36{valid_4}} & 36'd1024)
                                | ({36{addend_low}} & 36'd512)
                                | ({36{addend_high}} & 36'd65536)
                                | ({36{addend_three_low}} & 36'd201327104)
                                | ({36{addend_three_high}} & 36'd25769869312);

  assign multiplier_result = multiplier_a * $signed({1'b0, multiplier_b}) + $signed(multiplier_addend);

  // A pivot loads the operands in its stages 2 and 4, and an operation only in a cycle in which no
  // pivot does
  wire operand_free = ~valid_1 & ~valid_3;
  wire operand_wanted = state[NORMALIZE] | state[LOAD_CORRECTION] | state[LOAD_ESTIMATE] | state[LOAD_PRODUCT]
                      | state[LOAD_ROOT] | state[UPDATE_AGREE];
  wire clock_operand;

  vt_clock_gate u_gate_operand (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (valid_1 | valid_3 | operand_wanted),
    .scan_en   (scan_en),
    .gated_clk (clock_operand)
  );

  always @(posedge clock_operand) begin
    addend_low <= 1'b0;
    addend_high <= 1'b0;
    addend_three_low <= 1'b0;
    addend_three_high <= 1'b0;
    if (valid_3) begin
      multiplier_a <= {1'b0, correction_3[17:0]};
      multiplier_b <= {6'd0, seed_3};
    end else if (valid_1) begin
      multiplier_a <= {2'd0, justified_1[20:4]};
      multiplier_b <= {6'd0, seed_1};
    end else if (state[NORMALIZE]) begin
      multiplier_a <= {1'b0, funnel[17:0]};
      multiplier_b <= {7'd0, invsqrt_seed(funnel[17:11])};
      addend_low <= 1'b1;
    end else if (state[LOAD_CORRECTION]) begin
      multiplier_a <= ~{1'b0, work_rounded} + 19'd1;
      multiplier_b <= estimate;
      addend_three_low <= ~second_step;
      addend_three_high <= second_step;
    end else if (state[LOAD_ESTIMATE]) begin
      multiplier_a <= {1'b0, work_rounded};
      multiplier_b <= estimate;
      addend_low <= ~second_step;
      addend_high <= second_step;
    end else if (state[LOAD_PRODUCT]) begin
      multiplier_a <= factor;
      multiplier_b <= first_estimate;
      addend_high <= 1'b1;
    end else if (state[UPDATE_AGREE]) begin
      multiplier_a <= {agreement[17], agreement};
      multiplier_b <= estimate;
    end else begin
      multiplier_a <= factor;
      multiplier_b <= estimate;
    end
  end

  // Single-cycle arithmetic
  wire signed [48:0] sum_wide = {sum[47], sum};
  wire signed [48:0] mu_total = sum_wide + 49'sd1;

  wire signed [49:0] sigma_total = {{2{mu[47]}}, mu} + {{2{rho[47]}}, rho} + 50'sd4227072;
  wire signed [33:0] sigma_wide = sigma_total[49:16];

  // The layer is empty when T_l <= T_0 >> 12, so the margin T_l - (T_0 >> 12) is kept instead of
  // T_l. Subtracting rnd(lambda, 2) is adding (~lambda >> 2) + ~lambda[1].
  wire signed [48:0] margin_first = sum_wide - {{13{sum[47]}}, sum[47:12]};
  wire signed [47:0] lambda = (operation == OP_EMPTY_LAMBDA) ? 48'sd0 : mu;
  wire [47:0]        lambda_inverted = ~lambda;
  wire signed [48:0] margin_after = margin + {{3{lambda_inverted[47]}}, lambda_inverted[47:2]}
                                  + {48'd0, lambda_inverted[1]};

  // One rounding serves both operands: sat22(rnd(rnd(sum, 1), 15)) is sat22((sum + 2^15 + 1) >> 16),
  // and the eigenvalue's is sat22(rnd(lambda, 16))
  wire               operand_from_sum = (operation == OP_MU);
  wire signed [48:0] operand_total = (operand_from_sum ? sum_wide : {lambda[47], lambda})
                                   + {33'd0, 1'b1, 14'd0, operand_from_sum};
  wire signed [32:0] operand_wide = operand_total[48:16];
  wire signed [21:0] operand_rounded = saturate_22(operand_wide);

  // One bit-length encoder serves the shifts, the norms and the strength
  wire               length_from_maximum = (operation == OP_SHIFT_Z) | (operation == OP_SHIFT_U)
                                         | (operation == OP_SHIFT_W) | (operation == OP_SHIFT);
  wire               length_from_sum = (operation == OP_RHO) | (operation == OP_NORM);
  wire [47:0]        length_input = length_from_maximum ? {8'd0, maximum}
                                  : (length_from_sum ? sum : {1'b0, lambda[46:0]});
  wire [5:0]         operation_length = length_of(length_input);
  wire [4:0]         maximum_shift = (operation_length > 6'd16) ? (operation_length[4:0] - 5'd16) : 5'd0;

  // Inverse square root input: x = xm * 2^e with e even and xm in [2^16, 2^18)
  wire signed [6:0]  norm_exponent_odd = $signed({1'b0, operation_length}) - 7'sd17;
  wire signed [6:0]  norm_exponent = {norm_exponent_odd[6:1], 1'b0};

  // Exponent of the quotient update, t = e/2 + s_z + s_u + s_w - 37
  wire signed [6:0]  update_scale = half_exponent + $signed({2'd0, shift_z}) + $signed({2'd0, shift_u})
                                  + $signed({2'd0, shift_w}) - 7'sd37;
  wire signed [7:0]  rho_amount = update_scale + 8'sd14;
  wire signed [7:0]  mu_amount = update_scale + 8'sd28;

  // Register loads
  wire multiply = state[PRODUCT] | state[CORRECTION] | state[ESTIMATE] | state[ROOT] | state[UPDATE_PRODUCT];
  wire finish_norm = state[FINISH] & ~root_wanted;
  wire load_margin = run_trace | run_lambda;
  wire load_mu = run_mu | (run_update & norm_zero) | state[UPDATE_MU];
  wire load_rho = (run_root & sum_zero & (operation == OP_RHO)) | (run_update & norm_zero)
                | state[ROOT_ROUND] | state[UPDATE_PRODUCT];
  wire load_norm = (run_root & sum_zero) | finish_norm;
  wire load_work = (run_root & ~sum_zero) | (run_update & ~norm_zero) | multiply;
  wire load_factor = state[NORMALIZE];
  wire load_estimate = state[NORMALIZE] | state[LOAD_PRODUCT] | state[FINISH];

  wire clock_margin;
  wire clock_exponent;
  wire clock_mu;
  wire clock_mu_operand;
  wire clock_rho;
  wire clock_sigma;
  wire clock_lambda;
  wire clock_norm;
  wire clock_shift;
  wire clock_shift_z;
  wire clock_shift_u;
  wire clock_shift_w;
  wire clock_half_exponent;
  wire clock_work;
  wire clock_factor;
  wire clock_estimate;

  vt_clock_gate u_gate_margin (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_margin),
    .scan_en   (scan_en),
    .gated_clk (clock_margin)
  );

  vt_clock_gate u_gate_exponent (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (run_trace),
    .scan_en   (scan_en),
    .gated_clk (clock_exponent)
  );

  vt_clock_gate u_gate_mu (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_mu),
    .scan_en   (scan_en),
    .gated_clk (clock_mu)
  );

  vt_clock_gate u_gate_mu_operand (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (run_mu),
    .scan_en   (scan_en),
    .gated_clk (clock_mu_operand)
  );

  vt_clock_gate u_gate_rho (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_rho),
    .scan_en   (scan_en),
    .gated_clk (clock_rho)
  );

  vt_clock_gate u_gate_sigma (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (run_sigma),
    .scan_en   (scan_en),
    .gated_clk (clock_sigma)
  );

  vt_clock_gate u_gate_lambda (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (run_lambda),
    .scan_en   (scan_en),
    .gated_clk (clock_lambda)
  );

  vt_clock_gate u_gate_norm (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_norm),
    .scan_en   (scan_en),
    .gated_clk (clock_norm)
  );

  vt_clock_gate u_gate_shift (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (run_shift),
    .scan_en   (scan_en),
    .gated_clk (clock_shift)
  );

  vt_clock_gate u_gate_shift_z (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (idle_start & (operation == OP_SHIFT_Z)),
    .scan_en   (scan_en),
    .gated_clk (clock_shift_z)
  );

  vt_clock_gate u_gate_shift_u (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (idle_start & (operation == OP_SHIFT_U)),
    .scan_en   (scan_en),
    .gated_clk (clock_shift_u)
  );

  vt_clock_gate u_gate_shift_w (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (idle_start & (operation == OP_SHIFT_W)),
    .scan_en   (scan_en),
    .gated_clk (clock_shift_w)
  );

  vt_clock_gate u_gate_half_exponent (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (run_root & ~sum_zero),
    .scan_en   (scan_en),
    .gated_clk (clock_half_exponent)
  );

  vt_clock_gate u_gate_work (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_work),
    .scan_en   (scan_en),
    .gated_clk (clock_work)
  );

  vt_clock_gate u_gate_factor (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_factor),
    .scan_en   (scan_en),
    .gated_clk (clock_factor)
  );

  vt_clock_gate u_gate_estimate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (load_estimate),
    .scan_en   (scan_en),
    .gated_clk (clock_estimate)
  );

  // Empty-layer margin and the block exponent
  always @(posedge clock_margin) begin
    if (!reset_n) begin
      margin <= 49'sd0;
    end else if (run_trace) begin
      margin <= margin_first;
    end else begin
      margin <= margin_after;
    end
  end

  always @(posedge clock_exponent) begin
    if (!reset_n) begin
      exponent <= 8'sd0;
    end else begin
      exponent <= block_exponent;
    end
  end

  // Quotient
  always @(posedge clock_mu) begin
    if (!reset_n) begin
      mu <= 48'sd0;
    end else if (run_mu) begin
      mu <= mu_total[48:1];
    end else if (state[UPDATE_MU]) begin
      mu <= rounded;
    end else begin
      mu <= {11'd0, sigma_held, 16'd0};
    end
  end

  always @(posedge clock_mu_operand) begin
    if (!reset_n) begin
      mu_operand <= 22'd0;
    end else begin
      mu_operand <= operand_rounded;
    end
  end

  // Residual bound
  always @(posedge clock_rho) begin
    if (!reset_n) begin
      rho <= 48'sd0;
    end else if (idle_start) begin
      rho <= 48'sd0;
    end else begin
      rho <= rounded;
    end
  end

  // Shift, clamped to [0, 2^21 - 1]
  always @(posedge clock_sigma) begin
    if (!reset_n) begin
      sigma_held <= 21'd0;
    end else if (sigma_wide < 34'sd0) begin
      sigma_held <= 21'd0;
    end else if (sigma_wide > 34'sd2097151) begin
      sigma_held <= 21'h1FFFFF;
    end else begin
      sigma_held <= sigma_wide[20:0];
    end
  end

  // Eigenvalue operand and strength
  always @(posedge clock_lambda) begin
    if (!reset_n) begin
      lambda_operand <= 22'd0;
      strength_valid <= 1'b0;
      strength <= 10'd0;
    end else begin
      lambda_operand <= operand_rounded;
      strength_valid <= ~lambda[47] & (lambda != 48'sd0);
      strength <= {4'd0, operation_length} + {{2{exponent[7]}}, exponent} - 10'd17;
    end
  end

  // Normalization results
  always @(posedge clock_norm) begin
    if (!reset_n) begin
      norm_held <= 17'd0;
      norm_shift_held <= 5'd0;
    end else if (idle_start) begin
      norm_held <= 17'd0;
    end else begin
      norm_held <= last_estimate;
      norm_shift_held <= half_exponent + 5'd9;
    end
  end

  // Renormalization shifts
  always @(posedge clock_shift) begin
    if (!reset_n) begin
      renormalize_held <= 5'd0;
    end else begin
      renormalize_held <= maximum_shift;
    end
  end

  always @(posedge clock_shift_z) begin
    if (!reset_n) begin
      shift_z <= 5'd0;
    end else begin
      shift_z <= maximum_shift;
    end
  end

  always @(posedge clock_shift_u) begin
    if (!reset_n) begin
      shift_u <= 5'd0;
    end else begin
      shift_u <= maximum_shift;
    end
  end

  always @(posedge clock_shift_w) begin
    if (!reset_n) begin
      shift_w <= 5'd0;
    end else begin
      shift_w <= maximum_shift;
    end
  end

  // Working registers
  always @(posedge clock_half_exponent) begin
    half_exponent <= norm_exponent_odd[5:1];
  end

  always @(posedge clock_work) begin
    if (idle_start) begin
      work <= sum;
    end else begin
      work <= {{12{multiplier_result[35]}}, multiplier_result};
    end
  end

  always @(posedge clock_factor) begin
    factor <= {1'b0, funnel[17:0]};
  end

  always @(posedge clock_estimate) begin
    if (state[NORMALIZE]) begin
      estimate <= {7'd0, invsqrt_seed(funnel[17:11])};
    end else if (state[LOAD_PRODUCT]) begin
      estimate <= first_estimate;
    end else begin
      estimate <= last_estimate;
    end
  end

  // Pivots two cycles apart
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(valid_1 & valid_3)) else $error("pivots two cycles apart collide on the shared multiplier");
    end
  end

  // Sequence
  always @* begin
    state_next = state;
    if (run_root & ~sum_zero) begin
      state_next = 15'd1 << NORMALIZE;
    end
    if (run_update & ~norm_zero) begin
      state_next = 15'd1 << UPDATE_AGREE;
    end

    // Newton step: f = rnd(xm * y, q), h = rnd(3 * 2^(16+q) - f * y, q), y = rnd(y * h, q)
    if (state[NORMALIZE] & operand_free) begin
      state_next = 15'd1 << PRODUCT;
    end
    if (state[PRODUCT]) begin
      state_next = 15'd1 << LOAD_CORRECTION;
    end
    if (state[LOAD_CORRECTION] & operand_free) begin
      state_next = 15'd1 << CORRECTION;
    end
    if (state[CORRECTION]) begin
      state_next = 15'd1 << LOAD_ESTIMATE;
    end
    if (state[LOAD_ESTIMATE] & operand_free) begin
      state_next = 15'd1 << ESTIMATE;
    end
    if (state[ESTIMATE]) begin
      state_next = second_step ? (15'd1 << FINISH) : (15'd1 << LOAD_PRODUCT);
    end
    if (state[LOAD_PRODUCT] & operand_free) begin
      state_next = 15'd1 << PRODUCT;
    end
    if (state[FINISH]) begin
      state_next = root_wanted ? (15'd1 << LOAD_ROOT) : (15'd1 << IDLE);
    end

    // Square root for the residual bound: rho = rnd(xm * ym, 26 - e/2 - s)
    if (state[LOAD_ROOT] & operand_free) begin
      state_next = 15'd1 << ROOT;
    end
    if (state[ROOT]) begin
      state_next = 15'd1 << ROOT_ROUND;
    end
    if (state[ROOT_ROUND]) begin
      state_next = 15'd1 << IDLE;
    end

    // Quotient update: c = sat18(rnd(sum, 15)) straight into the multiplier, then
    // rho = rnd(ym, t - 16) beside the product and mu = applied + rnd(c * ym, t + 1)
    if (state[UPDATE_AGREE] & operand_free) begin
      state_next = 15'd1 << UPDATE_PRODUCT;
    end
    if (state[UPDATE_PRODUCT]) begin
      state_next = 15'd1 << UPDATE_MU;
    end
    if (state[UPDATE_MU]) begin
      state_next = 15'd1 << IDLE;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= 15'd1 << IDLE;
      second_step <= 1'b0;
      root_wanted <= 1'b0;
      done <= 1'b0;
      layer_empty <= 1'b0;
      norm_zero <= 1'b0;
      amount <= 6'd0;
    end else begin
      state <= state_next;
      done <= state_next[IDLE] & (idle_start | ~state[IDLE]);
      if (run_root) begin
        second_step <= 1'b0;
        root_wanted <= (operation == OP_RHO);
        norm_zero <= sum_zero;
        amount <= 6'd28 + norm_exponent[5:0];
      end
      if (state[ESTIMATE]) begin
        second_step <= 1'b1;
      end
      if (run_trace) begin
        layer_empty <= sum[47] | sum_zero;
      end
      if (run_lambda) begin
        layer_empty <= margin_after[48] | (margin_after == 49'sd0);
      end
      if (run_update) begin
        amount <= 6'd42;
      end
      if (state[UPDATE_AGREE] & operand_free) begin
        amount <= clamp_amount(rho_amount);
      end
      if (state[FINISH]) begin
        amount <= 6'd53 - {half_exponent[4], half_exponent} - {1'b0, shift_w};
      end
      if (state[UPDATE_PRODUCT]) begin
        amount <= clamp_amount(mu_amount);
      end
    end
  end

endmodule
