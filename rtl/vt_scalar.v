// Scalar unit: pivot reciprocals, inverse square roots and the quotient arithmetic
//
// The pivot path is a six-stage pipeline from the hub's gathered diagonal to the packed reciprocal
// (floor, normalize, seed table, two multiply stages of one Newton step, pack), so a new pivot can
// enter every cycle. Everything else runs one operation at a time on request of the sequencer:
// each operation reads the hub's sum or maximum, works through a shared two-stage multiplier and
// leaves its results in registers that the sequencer turns into broadcasts and lane shifts.
module vt_scalar (
  input             clk,
  input             reset_n,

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
  output reg [21:0] sigma_operand,
  output reg [21:0] lambda_operand,
  output reg [5:0]  renormalize_shift,
  output reg        norm_zero,
  output reg [17:0] norm_mantissa,
  output reg [5:0]  norm_shift,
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
  localparam OP_LAMBDA = 4'd9;
  localparam OP_EMPTY_LAMBDA = 4'd10;
  localparam OP_SHIFT = 4'd11;

  localparam MANTISSA_MAX = 17'h1FFFF;
  localparam SHIFT_MARGIN = 48'd64 << 16;

  // Seeds of the reciprocal, the nearest integer to 2^21 / (2 * (513 + 2t))
  function [10:0] reciprocal_seed;
    input [7:0] index;
    begin
      case (index)
        8'd0: reciprocal_seed = 11'd2040;
        8'd1: reciprocal_seed = 11'd2024;
        8'd2: reciprocal_seed = 11'd2009;
        8'd3: reciprocal_seed = 11'd1993;
        8'd4: reciprocal_seed = 11'd1978;
        8'd5: reciprocal_seed = 11'd1964;
        8'd6: reciprocal_seed = 11'd1949;
        8'd7: reciprocal_seed = 11'd1935;
        8'd8: reciprocal_seed = 11'd1920;
        8'd9: reciprocal_seed = 11'd1907;
        8'd10: reciprocal_seed = 11'd1893;
        8'd11: reciprocal_seed = 11'd1879;
        8'd12: reciprocal_seed = 11'd1866;
        8'd13: reciprocal_seed = 11'd1853;
        8'd14: reciprocal_seed = 11'd1840;
        8'd15: reciprocal_seed = 11'd1827;
        8'd16: reciprocal_seed = 11'd1814;
        8'd17: reciprocal_seed = 11'd1802;
        8'd18: reciprocal_seed = 11'd1789;
        8'd19: reciprocal_seed = 11'd1777;
        8'd20: reciprocal_seed = 11'd1765;
        8'd21: reciprocal_seed = 11'd1753;
        8'd22: reciprocal_seed = 11'd1742;
        8'd23: reciprocal_seed = 11'd1730;
        8'd24: reciprocal_seed = 11'd1719;
        8'd25: reciprocal_seed = 11'd1708;
        8'd26: reciprocal_seed = 11'd1697;
        8'd27: reciprocal_seed = 11'd1686;
        8'd28: reciprocal_seed = 11'd1675;
        8'd29: reciprocal_seed = 11'd1664;
        8'd30: reciprocal_seed = 11'd1654;
        8'd31: reciprocal_seed = 11'd1644;
        8'd32: reciprocal_seed = 11'd1633;
        8'd33: reciprocal_seed = 11'd1623;
        8'd34: reciprocal_seed = 11'd1613;
        8'd35: reciprocal_seed = 11'd1603;
        8'd36: reciprocal_seed = 11'd1594;
        8'd37: reciprocal_seed = 11'd1584;
        8'd38: reciprocal_seed = 11'd1574;
        8'd39: reciprocal_seed = 11'd1565;
        8'd40: reciprocal_seed = 11'd1556;
        8'd41: reciprocal_seed = 11'd1547;
        8'd42: reciprocal_seed = 11'd1538;
        8'd43: reciprocal_seed = 11'd1529;
        8'd44: reciprocal_seed = 11'd1520;
        8'd45: reciprocal_seed = 11'd1511;
        8'd46: reciprocal_seed = 11'd1502;
        8'd47: reciprocal_seed = 11'd1494;
        8'd48: reciprocal_seed = 11'd1485;
        8'd49: reciprocal_seed = 11'd1477;
        8'd50: reciprocal_seed = 11'd1469;
        8'd51: reciprocal_seed = 11'd1460;
        8'd52: reciprocal_seed = 11'd1452;
        8'd53: reciprocal_seed = 11'd1444;
        8'd54: reciprocal_seed = 11'd1436;
        8'd55: reciprocal_seed = 11'd1429;
        8'd56: reciprocal_seed = 11'd1421;
        8'd57: reciprocal_seed = 11'd1413;
        8'd58: reciprocal_seed = 11'd1406;
        8'd59: reciprocal_seed = 11'd1398;
        8'd60: reciprocal_seed = 11'd1391;
        8'd61: reciprocal_seed = 11'd1383;
        8'd62: reciprocal_seed = 11'd1376;
        8'd63: reciprocal_seed = 11'd1369;
        8'd64: reciprocal_seed = 11'd1362;
        8'd65: reciprocal_seed = 11'd1355;
        8'd66: reciprocal_seed = 11'd1348;
        8'd67: reciprocal_seed = 11'd1341;
        8'd68: reciprocal_seed = 11'd1334;
        8'd69: reciprocal_seed = 11'd1327;
        8'd70: reciprocal_seed = 11'd1321;
        8'd71: reciprocal_seed = 11'd1314;
        8'd72: reciprocal_seed = 11'd1307;
        8'd73: reciprocal_seed = 11'd1301;
        8'd74: reciprocal_seed = 11'd1295;
        8'd75: reciprocal_seed = 11'd1288;
        8'd76: reciprocal_seed = 11'd1282;
        8'd77: reciprocal_seed = 11'd1276;
        8'd78: reciprocal_seed = 11'd1269;
        8'd79: reciprocal_seed = 11'd1263;
        8'd80: reciprocal_seed = 11'd1257;
        8'd81: reciprocal_seed = 11'd1251;
        8'd82: reciprocal_seed = 11'd1245;
        8'd83: reciprocal_seed = 11'd1239;
        8'd84: reciprocal_seed = 11'd1234;
        8'd85: reciprocal_seed = 11'd1228;
        8'd86: reciprocal_seed = 11'd1222;
        8'd87: reciprocal_seed = 11'd1216;
        8'd88: reciprocal_seed = 11'd1211;
        8'd89: reciprocal_seed = 11'd1205;
        8'd90: reciprocal_seed = 11'd1200;
        8'd91: reciprocal_seed = 11'd1194;
        8'd92: reciprocal_seed = 11'd1189;
        8'd93: reciprocal_seed = 11'd1183;
        8'd94: reciprocal_seed = 11'd1178;
        8'd95: reciprocal_seed = 11'd1173;
        8'd96: reciprocal_seed = 11'd1168;
        8'd97: reciprocal_seed = 11'd1163;
        8'd98: reciprocal_seed = 11'd1157;
        8'd99: reciprocal_seed = 11'd1152;
        8'd100: reciprocal_seed = 11'd1147;
        8'd101: reciprocal_seed = 11'd1142;
        8'd102: reciprocal_seed = 11'd1137;
        8'd103: reciprocal_seed = 11'd1132;
        8'd104: reciprocal_seed = 11'd1128;
        8'd105: reciprocal_seed = 11'd1123;
        8'd106: reciprocal_seed = 11'd1118;
        8'd107: reciprocal_seed = 11'd1113;
        8'd108: reciprocal_seed = 11'd1108;
        8'd109: reciprocal_seed = 11'd1104;
        8'd110: reciprocal_seed = 11'd1099;
        8'd111: reciprocal_seed = 11'd1095;
        8'd112: reciprocal_seed = 11'd1090;
        8'd113: reciprocal_seed = 11'd1085;
        8'd114: reciprocal_seed = 11'd1081;
        8'd115: reciprocal_seed = 11'd1077;
        8'd116: reciprocal_seed = 11'd1072;
        8'd117: reciprocal_seed = 11'd1068;
        8'd118: reciprocal_seed = 11'd1063;
        8'd119: reciprocal_seed = 11'd1059;
        8'd120: reciprocal_seed = 11'd1055;
        8'd121: reciprocal_seed = 11'd1051;
        8'd122: reciprocal_seed = 11'd1046;
        8'd123: reciprocal_seed = 11'd1042;
        8'd124: reciprocal_seed = 11'd1038;
        8'd125: reciprocal_seed = 11'd1034;
        8'd126: reciprocal_seed = 11'd1030;
        8'd127: reciprocal_seed = 11'd1026;
        default: reciprocal_seed = 11'd0;
      endcase
    end
  endfunction

  // Seeds of the inverse square root, (isqrt(2^30 / (2t + 1)) + 1) / 2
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

  // Number of bits of a non-negative value
  function [6:0] bit_length;
    input [63:0] value;
    integer position;
    begin
      bit_length = 7'd0;
      for (position = 0; position < 64; position = position + 1) begin
        if (value[position]) begin
          bit_length = position + 1;
        end
      end
    end
  endfunction

  // Shift right with round half up, or left for a negative amount
  function signed [63:0] shift_round;
    input signed [63:0] value;
    input signed [7:0]  amount;
    reg signed [63:0] half;
    begin
      if (amount > 0) begin
        half = 64'sd1 <<< (amount - 1);
        shift_round = (value + half) >>> amount;
      end else if (amount < 0) begin
        shift_round = value <<< (-amount);
      end else begin
        shift_round = value;
      end
    end
  endfunction

  function signed [63:0] saturate;
    input signed [63:0] value;
    input integer       bits;
    reg signed [63:0] high;
    begin
      high = (64'sd1 <<< (bits - 1)) - 1;
      if (value > high) begin
        saturate = high;
      end else if (value < -high - 1) begin
        saturate = -high - 1;
      end else begin
        saturate = value;
      end
    end
  endfunction

  // Pivot path, stage 1: sign and the floored magnitude
  reg        valid_1;
  reg        positive_1;
  reg        sign_1;
  reg [21:0] magnitude_1;

  wire signed [21:0] pivot_signed = pivot_value;
  wire [21:0] pivot_magnitude = pivot_signed[21] ? (~pivot_value + 22'd1) : pivot_value;

  always @(posedge clk) begin
    positive_1 <= (pivot_signed > 22'sd0);
    sign_1 <= (pivot_signed > 22'sd0);
    magnitude_1 <= (pivot_magnitude < 22'd32) ? 22'd32 : pivot_magnitude;
  end

  // Stage 2: normalize to 18 bits
  reg        valid_2;
  reg        positive_2;
  reg        sign_2;
  reg [5:0]  length_2;
  reg [17:0] normal_2;

  wire [6:0]  length_1 = bit_length({42'd0, magnitude_1});
  wire [39:0] widened_1 = {18'd0, magnitude_1} << (6'd18 - length_1[5:0]);

  always @(posedge clk) begin
    positive_2 <= positive_1;
    sign_2 <= sign_1;
    length_2 <= length_1[5:0];
    if (length_1 <= 7'd18) begin
      normal_2 <= widened_1[17:0];
    end else begin
      normal_2 <= magnitude_1 >> (length_1 - 7'd18);
    end
  end

  // Stage 3: seed
  reg        valid_3;
  reg        positive_3;
  reg        sign_3;
  reg [5:0]  length_3;
  reg [17:0] normal_3;
  reg [10:0] seed_3;

  always @(posedge clk) begin
    positive_3 <= positive_2;
    sign_3 <= sign_2;
    length_3 <= length_2;
    normal_3 <= normal_2;
    seed_3 <= reciprocal_seed(normal_2[16:10]);
  end

  // Stage 4: first Newton product
  reg        valid_4;
  reg        positive_4;
  reg        sign_4;
  reg [5:0]  length_4;
  reg [10:0] seed_4;
  reg [28:0] product_4;

  always @(posedge clk) begin
    positive_4 <= positive_3;
    sign_4 <= sign_3;
    length_4 <= length_3;
    seed_4 <= seed_3;
    product_4 <= normal_3 * seed_3;
  end

  // Stage 5: correction and second product
  reg        valid_5;
  reg        positive_5;
  reg        sign_5;
  reg [5:0]  length_5;
  reg [31:0] product_5;

  wire signed [31:0] correction_4 = (32'sd536870912 - $signed({3'd0, product_4}) + 32'sd1024) >>> 11;

  always @(posedge clk) begin
    positive_5 <= positive_4;
    sign_5 <= sign_4;
    length_5 <= length_4;
    product_5 <= seed_4 * correction_4[20:0];
  end

  // Stage 6: round, clip and pack with the pivot's sign
  reg [5:0]  length_6;
  reg [17:0] mantissa_6;

  wire [31:0] rounded_5 = (product_5 + 32'd1024) >> 11;
  wire [16:0] clipped_5 = (rounded_5 > {15'd0, MANTISSA_MAX}) ? MANTISSA_MAX : rounded_5[16:0];

  // The packed reciprocal is held until the next pivot, so every scaling command of a pivot sees it
  always @(posedge clk) begin
    if (valid_5) begin
      reciprocal_positive <= positive_5;
      length_6 <= length_5;
      mantissa_6 <= sign_5 ? {1'b0, clipped_5} : (~{1'b0, clipped_5} + 18'd1);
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

  assign reciprocal_value = {12'd0, length_6, mantissa_6};

  // Shared multiplier of the slow operations
  reg  [21:0] multiplier_a;
  reg  [17:0] multiplier_b;
  wire [39:0] multiplier_product;

  vt_multiplier u_multiplier (
    .clk     (clk),
    .a       (multiplier_a),
    .b       (multiplier_b),
    .product (multiplier_product)
  );

  // State of the operations
  reg signed [47:0] total;
  reg signed [47:0] trace;
  reg signed [47:0] mu;
  reg signed [47:0] rho;
  reg signed [47:0] applied;
  reg signed [47:0] norm;
  reg signed [7:0]  shift_z;
  reg signed [7:0]  shift_u;
  reg signed [7:0]  shift_w;
  reg signed [7:0]  exponent;
  reg signed [7:0]  power;
  reg [18:0]        normal;
  reg [17:0]        seed;
  reg [16:0]        root;
  reg               second_round;
  reg [39:0]        held_product;
  reg signed [17:0] agreement;

  localparam STATE_IDLE = 4'd0;
  localparam STATE_NORMALIZE = 4'd1;
  localparam STATE_SEED = 4'd2;
  localparam STATE_FIRST = 4'd3;
  localparam STATE_SECOND = 4'd4;
  localparam STATE_THIRD = 4'd5;
  localparam STATE_ROOT = 4'd6;
  localparam STATE_FINISH = 4'd7;
  localparam STATE_UPDATE = 4'd8;

  reg [3:0] state;
  reg [3:0] current;
  reg [1:0] wait_count;
  reg signed [7:0] exponent_of_root;

  wire signed [47:0] sum_signed = sum;
  wire signed [7:0]  maximum_length = $signed({1'b0, bit_length({24'd0, maximum})}) - 8'sd16;
  wire signed [7:0]  maximum_shift = maximum_length[7] ? 8'sd0 : maximum_length;
  wire signed [63:0] sum_wide = {{16{sum[47]}}, sum};
  wire signed [63:0] trace_wide = {{16{trace[47]}}, trace};

  // Lambda of a finished layer and what follows from it
  wire signed [63:0] lambda_wide = {{16{mu[47]}}, mu};
  wire signed [63:0] lambda_value = (operation == OP_EMPTY_LAMBDA) ? 64'sd0 : lambda_wide;
  wire signed [63:0] lambda_buffer = shift_round(lambda_value, 8'sd2);
  wire signed [63:0] trace_after = trace_wide - lambda_buffer;
  wire signed [9:0]  strength_next = $signed({3'd0, bit_length(lambda_value)}) + exponent - 10'sd17;

  // Iteration update terms
  wire signed [7:0]  scale = power + shift_z + shift_u + shift_w - 8'sd62;

  // Results of the single-cycle operations
  wire signed [63:0] mu_next = shift_round(sum_wide, 8'sd1);
  wire signed [63:0] mu_operand_next = saturate(shift_round(mu_next, 8'sd15), 22);
  wire signed [63:0] lambda_operand_next = saturate(shift_round(lambda_value, 8'sd16), 22);
  wire signed [63:0] agreement_next = saturate(shift_round(sum_wide, 8'sd15), 18);
  wire signed [63:0] rho_next = shift_round({47'd0, root}, scale - 8'sd16);
  wire signed [7:0]  norm_shift_next = power - 8'sd16;
  wire signed [7:0]  newton_shift = second_round ? 8'sd17 : 8'sd10;
  wire signed [63:0] three = second_round ? 64'sd25769803776 : 64'sd201326592;
  wire signed [63:0] first_next = shift_round({{24{multiplier_product[39]}}, multiplier_product}, newton_shift);
  wire signed [63:0] correction_next = shift_round(three - {{24{multiplier_product[39]}}, multiplier_product}, newton_shift);
  wire signed [63:0] root_next = shift_round({{24{multiplier_product[39]}}, multiplier_product}, newton_shift);
  wire signed [7:0]  root_shift = -((exponent_of_root >>> 1) - 8'sd25 + shift_w - 8'sd1);
  wire signed [63:0] margin_next = shift_round({24'd0, multiplier_product}, root_shift);
  wire signed [63:0] mu_update_next = {{16{applied[47]}}, applied}
                                    + shift_round({{24{multiplier_product[39]}}, multiplier_product}, scale + 8'sd1);
  wire signed [63:0] sigma_wide = {{16{mu[47]}}, mu} + {{16{rho[47]}}, rho} + SHIFT_MARGIN;
  wire signed [63:0] sigma_rounded = shift_round(sigma_wide, 8'sd16);
  wire signed [63:0] sigma_clamped = (sigma_rounded < 0) ? 64'sd0
                                   : (sigma_rounded > 64'sd2097151) ? 64'sd2097151 : sigma_rounded;
  wire signed [7:0]  even_raw = $signed({1'b0, bit_length({16'd0, norm})}) - 8'sd18;
  wire signed [7:0]  even = even_raw[0] ? even_raw + 8'sd1 : even_raw;

  always @(posedge clk) begin
    if (!reset_n) begin
      state <= STATE_IDLE;
      current <= OP_TRACE;
      done <= 1'b0;
      wait_count <= 2'd0;
      total <= 48'd0;
      trace <= 48'd0;
      mu <= 48'd0;
      rho <= 48'd0;
      applied <= 48'd0;
      norm <= 48'd0;
      shift_z <= 8'd0;
      shift_u <= 8'd0;
      shift_w <= 8'd0;
      exponent <= 8'd0;
      power <= 8'd0;
      layer_empty <= 1'b0;
      mu_operand <= 22'd0;
      sigma_operand <= 22'd0;
      lambda_operand <= 22'd0;
      renormalize_shift <= 6'd0;
      norm_zero <= 1'b0;
      norm_mantissa <= 18'd0;
      norm_shift <= 6'd0;
      strength_valid <= 1'b0;
      strength <= 10'd0;
      multiplier_a <= 22'd0;
      multiplier_b <= 18'd0;
    end else begin
      done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            current <= operation;
            case (operation)
              OP_TRACE: begin
                total <= sum_signed;
                trace <= sum_signed;
                layer_empty <= (sum_wide <= (sum_wide >>> 12));
                exponent <= block_exponent;
                done <= 1'b1;
              end
              OP_MU: begin
                mu <= mu_next[47:0];
                mu_operand <= mu_operand_next[21:0];
                done <= 1'b1;
              end
              OP_SHIFT_Z: begin
                shift_z <= maximum_shift;
                renormalize_shift <= maximum_shift[5:0];
                done <= 1'b1;
              end
              OP_SHIFT_U: begin
                shift_u <= maximum_shift;
                renormalize_shift <= maximum_shift[5:0];
                done <= 1'b1;
              end
              OP_SHIFT_W: begin
                shift_w <= maximum_shift;
                renormalize_shift <= maximum_shift[5:0];
                done <= 1'b1;
              end
              OP_SHIFT: begin
                renormalize_shift <= maximum_shift[5:0];
                done <= 1'b1;
              end
              OP_SIGMA: begin
                sigma_operand <= sigma_clamped[21:0];
                applied <= {sigma_clamped[31:0], 16'd0};
                done <= 1'b1;
              end
              OP_RHO, OP_NORM: begin
                norm <= sum_signed;
                if (sum_signed == 48'sd0) begin
                  norm_zero <= 1'b1;
                  norm_mantissa <= 18'd0;
                  if (operation == OP_RHO) begin
                    rho <= 48'd0;
                  end
                  done <= 1'b1;
                end else begin
                  norm_zero <= 1'b0;
                  state <= STATE_NORMALIZE;
                end
              end
              OP_UPDATE: begin
                if (norm_zero) begin
                  mu <= applied;
                  rho <= 48'd0;
                  done <= 1'b1;
                end else begin
                  agreement <= agreement_next[17:0];
                  rho <= rho_next[47:0];
                  state <= STATE_UPDATE;
                  wait_count <= 2'd0;
                end
              end
              default: begin
                lambda_operand <= lambda_operand_next[21:0];
                trace <= trace_after[47:0];
                strength_valid <= (lambda_value > 0);
                strength <= strength_next;
                layer_empty <= (trace_after <= ({{16{total[47]}}, total} >>> 12));
                done <= 1'b1;
              end
            endcase
          end
        end

        // Inverse square root: normalize to an even exponent, seed, one Newton step
        STATE_NORMALIZE: begin
          power <= 8'sd25 + (even >>> 1);
          exponent_of_root <= even;
          if (even >= 0) begin
            normal <= norm[47:0] >> even;
          end else begin
            normal <= norm[47:0] << (-even);
          end
          state <= STATE_SEED;
        end

        STATE_SEED: begin
          seed <= {8'd0, invsqrt_seed(normal[17:11])};
          second_round <= 1'b0;
          state <= STATE_FIRST;
          wait_count <= 2'd0;
        end

        STATE_FIRST: begin
          multiplier_a <= {3'd0, normal};
          multiplier_b <= seed;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            held_product <= first_next[39:0];
            state <= STATE_SECOND;
            wait_count <= 2'd0;
          end
        end

        STATE_SECOND: begin
          multiplier_a <= held_product[21:0];
          multiplier_b <= seed;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            held_product <= correction_next[39:0];
            state <= STATE_THIRD;
            wait_count <= 2'd0;
          end
        end

        STATE_THIRD: begin
          multiplier_a <= held_product[21:0];
          multiplier_b <= seed;
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            wait_count <= 2'd0;
            if (~second_round) begin
              // Second Newton step from the first one's estimate
              seed <= root_next[17:0];
              second_round <= 1'b1;
              state <= STATE_FIRST;
            end else begin
              if (root_next > 64'sd131071) begin
                root <= MANTISSA_MAX;
              end else begin
                root <= root_next[16:0];
              end
              state <= (current == OP_RHO) ? STATE_ROOT : STATE_FINISH;
            end
          end
        end

        // Square root for the first margin: sqrt(N) = xm * ym * 2^(e/2 - 25)
        STATE_ROOT: begin
          multiplier_a <= {3'd0, normal};
          multiplier_b <= {1'b0, root};
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            rho <= margin_next[47:0];
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end

        STATE_FINISH: begin
          norm_mantissa <= {1'b0, root};
          norm_shift <= norm_shift_next[5:0];
          state <= STATE_IDLE;
          done <= 1'b1;
        end

        // Quotient update: mu = applied + rnd(c * ym, t + 1)
        STATE_UPDATE: begin
          multiplier_a <= {{4{agreement[17]}}, agreement};
          multiplier_b <= {1'b0, root};
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd3) begin
            mu <= mu_update_next[47:0];
            state <= STATE_IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
