// Broadcast and reduction hub between the sequencer and the lanes
//
// The hub sits at the centre of the lane field. Each cycle it registers one command for every lane
// and one broadcast operand, chosen from a lane's gather register, the scalar unit, the aligner, the
// compressor's twiddle or the converted sum. In the other direction it adds the lanes' partial sums
// in a two-stage adder tree and finds the largest lane magnitude in a two-stage maximum tree.
module vt_hub #(
  parameter LANES = 8,
  parameter COMMAND_WIDTH = 41
) (
  input                          clk,
  input                          reset_n,
  input                          scan_en,

  // Sequencer side
  input      [COMMAND_WIDTH-1:0] command,
  input      [35:0]              stage_2,
  input      [7:0]               stage_4,
  input      [17:0]              stage_5,
  input      [29:0]              stage_6,
  input      [2:0]               broadcast_select,
  input      [3:0]               gather_lane,
  input      [1:0]               sum_segment,
  input      [35:0]              sequencer_value,

  // Sources of the broadcast operand
  input      [36*LANES-1:0]      lane_gather,
  input      [35:0]              scalar_value,
  input      [35:0]              align_factor,
  input      [35:0]              twiddle,

  // Lane partial sums ({imaginary, real}, 40 bits each) and magnitudes
  input      [80*LANES-1:0]      lane_partial,
  input      [40*LANES-1:0]      lane_magnitude,

  // Pivot loop events of every lane
  input      [LANES-1:0]         lane_pivot_written,
  input      [LANES-1:0]         lane_scaled_last,

  // To the lanes
  output reg [COMMAND_WIDTH-1:0] lane_command,
  output reg [35:0]              lane_stage_2,
  output reg [7:0]               lane_stage_4,
  output reg [17:0]              lane_stage_5,
  output reg [29:0]              lane_stage_6,
  output reg [35:0]              broadcast,

  // To the scalar unit, the aligner, the compressor and the sequencer
  output reg [35:0]              gathered,
  output reg [47:0]              sum_real,
  output reg [47:0]              sum_imaginary,
  output reg [39:0]              maximum
);

  localparam GROUPS = (LANES + 3) / 4;

  localparam SELECT_GATHER = 3'd1;
  localparam SELECT_SCALAR = 3'd2;
  localparam SELECT_ALIGNER = 3'd3;
  localparam SELECT_TWIDDLE = 3'd4;
  localparam SELECT_SUM = 3'd5;
  localparam SELECT_SEQUENCER = 3'd6;
  localparam SELECT_SUM_SEGMENT = 3'd7;

  integer lane;
  integer group;

  // Command registers, one for each part of a command
  // Only the valid bits are reset; the other fields matter only with them.
  always @(posedge clk) begin
    lane_command <= command;
    lane_stage_2 <= stage_2;
    lane_stage_4 <= stage_4;
    lane_stage_5 <= stage_5;
    lane_stage_6 <= stage_6;
    if (!reset_n) begin
      lane_command[0] <= 1'b0;
      lane_stage_2[0] <= 1'b0;
      lane_stage_5[0] <= 1'b0;
      lane_stage_6[0] <= 1'b0;
    end
  end

  // Gather
  reg [35:0] gather_value;

  always @* begin
    gather_value = 36'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if ({28'd0, gather_lane} == lane) begin
        gather_value = lane_gather[36*lane +: 36];
      end
    end
  end

  // Adder tree, first stage: each group of four lanes is compressed to a sum and a carry row
  // without carry propagation, because the partials arrive from across the die in this cycle.
  localparam PAIRS = (LANES + 1) / 2;

  reg [45:0] group_sum_real [0:GROUPS-1];
  reg [45:0] group_carry_real [0:GROUPS-1];
  reg [45:0] group_sum_imaginary [0:GROUPS-1];
  reg [45:0] group_carry_imaginary [0:GROUPS-1];
  reg [45:0] next_sum_real [0:GROUPS-1];
  reg [45:0] next_carry_real [0:GROUPS-1];
  reg [45:0] next_sum_imaginary [0:GROUPS-1];
  reg [45:0] next_carry_imaginary [0:GROUPS-1];
  reg [45:0] term_real [0:3];
  reg [45:0] term_imaginary [0:3];
  reg [45:0] first_sum;
  reg [45:0] first_carry;
  reg [39:0] pair_maximum [0:PAIRS-1];
  reg [39:0] next_pair_maximum [0:PAIRS-1];
  reg [39:0] first_value;
  reg [39:0] second_value;
  integer member;
  integer source;
  integer pair;

  always @* begin
    for (pair = 0; pair < GROUPS; pair = pair + 1) begin
      for (member = 0; member < 4; member = member + 1) begin
        source = 4 * pair + member;
        if (source < LANES) begin
          term_real[member] = {{6{lane_partial[80*source + 39]}}, lane_partial[80*source +: 40]};
          term_imaginary[member] = {{6{lane_partial[80*source + 79]}}, lane_partial[80*source + 40 +: 40]};
        end else begin
          term_real[member] = 46'd0;
          term_imaginary[member] = 46'd0;
        end
      end
      first_sum = term_real[0] ^ term_real[1] ^ term_real[2];
      first_carry = ((term_real[0] & term_real[1]) | (term_real[0] & term_real[2]) | (term_real[1] & term_real[2])) << 1;
      next_sum_real[pair] = first_sum ^ first_carry ^ term_real[3];
      next_carry_real[pair] = ((first_sum & first_carry) | (first_sum & term_real[3]) | (first_carry & term_real[3])) << 1;
      first_sum = term_imaginary[0] ^ term_imaginary[1] ^ term_imaginary[2];
      first_carry = ((term_imaginary[0] & term_imaginary[1]) | (term_imaginary[0] & term_imaginary[2]) | (term_imaginary[1] & term_imaginary[2])) << 1;
      next_sum_imaginary[pair] = first_sum ^ first_carry ^ term_imaginary[3];
      next_carry_imaginary[pair] = ((first_sum & first_carry) | (first_sum & term_imaginary[3]) | (first_carry & term_imaginary[3])) << 1;
    end

    // Maximum tree, first stage: pairs of lanes
    for (pair = 0; pair < PAIRS; pair = pair + 1) begin
      first_value = lane_magnitude[80*pair +: 40];
      second_value = (2 * pair + 1 < LANES) ? lane_magnitude[80*pair + 40 +: 40] : 40'd0;
      next_pair_maximum[pair] = (second_value > first_value) ? second_value : first_value;
    end
  end

  integer stage_index;

  // The lanes' partials change only when a command emits them (at its C5, seen here one cycle
  // earlier in the C5 part), so the adder tree's registers are clocked only in the cycle after an
  // emit and the sum registers in the cycle after that; during reset they clear with the partials.
  reg emit_0;
  reg emit_1;
  reg emit_2;

  always @(posedge clk) begin
    if (!reset_n) begin
      emit_0 <= 1'b0;
      emit_1 <= 1'b0;
      emit_2 <= 1'b0;
    end else begin
      emit_0 <= lane_stage_5[0] & lane_stage_5[14];
      emit_1 <= emit_0;
      emit_2 <= emit_1;
    end
  end

  wire group_clk;
  wire sum_clk;

  vt_clock_gate u_group_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (emit_1 | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (group_clk)
  );

  vt_clock_gate u_sum_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (emit_2 | ~reset_n),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always @(posedge group_clk) begin
    for (stage_index = 0; stage_index < GROUPS; stage_index = stage_index + 1) begin
      group_sum_real[stage_index] <= next_sum_real[stage_index];
      group_carry_real[stage_index] <= next_carry_real[stage_index];
      group_sum_imaginary[stage_index] <= next_sum_imaginary[stage_index];
      group_carry_imaginary[stage_index] <= next_carry_imaginary[stage_index];
    end
  end

  always @(posedge clk) begin
    for (stage_index = 0; stage_index < PAIRS; stage_index = stage_index + 1) begin
      pair_maximum[stage_index] <= next_pair_maximum[stage_index];
    end
  end

  // Adder and maximum trees, second stage
  reg [47:0] total_real;
  reg [47:0] total_imaginary;
  reg [39:0] total_maximum;

  always @* begin
    total_real = 48'd0;
    total_imaginary = 48'd0;
    total_maximum = 40'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      total_real = total_real + {{2{group_sum_real[group][45]}}, group_sum_real[group]}
                 + {{2{group_carry_real[group][45]}}, group_carry_real[group]};
      total_imaginary = total_imaginary + {{2{group_sum_imaginary[group][45]}}, group_sum_imaginary[group]}
                      + {{2{group_carry_imaginary[group][45]}}, group_carry_imaginary[group]};
    end
    for (group = 0; group < PAIRS; group = group + 1) begin
      if (pair_maximum[group] > total_maximum) begin
        total_maximum = pair_maximum[group];
      end
    end
  end

  // The sum is also kept rounded 16 bits down (the back solve's broadcast operand), so that only a
  // saturation stands between these registers and the broadcast register across the hub.
  wire [47:0] total_real_rounding = total_real + 48'd32768;
  wire [47:0] total_imaginary_rounding = total_imaginary + 48'd32768;
  reg  [31:0] rounded_real;
  reg  [31:0] rounded_imaginary;

  always @(posedge sum_clk) begin
    sum_real <= total_real;
    sum_imaginary <= total_imaginary;
    rounded_real <= total_real_rounding[47:16];
    rounded_imaginary <= total_imaginary_rounding[47:16];
  end

  always @(posedge clk) begin
    maximum <= total_maximum;
  end

  // Sum converted to a broadcast operand: 16 bits down, rounded half up, saturated to 18 bits
  wire [17:0] sum_real_operand;
  wire [17:0] sum_imaginary_operand;

  vt_saturate #(.IN_WIDTH(32), .OUT_WIDTH(18)) u_round_real (
    .value  (rounded_real),
    .result (sum_real_operand)
  );

  vt_saturate #(.IN_WIDTH(32), .OUT_WIDTH(18)) u_round_imaginary (
    .value  (rounded_imaginary),
    .result (sum_imaginary_operand)
  );

  // Broadcast register
  always @(posedge clk) begin
    if (!reset_n) begin
      broadcast <= 36'd0;
      gathered <= 36'd0;
    end else begin
      gathered <= gather_value;
      case (broadcast_select)
        SELECT_GATHER: broadcast <= gather_value;
        SELECT_SCALAR: broadcast <= scalar_value;
        SELECT_ALIGNER: broadcast <= align_factor;
        SELECT_TWIDDLE: broadcast <= twiddle;
        SELECT_SUM: broadcast <= {sum_imaginary_operand, sum_real_operand};
        SELECT_SEQUENCER: broadcast <= sequencer_value;
        SELECT_SUM_SEGMENT: begin
          case (sum_segment)
            2'd0: broadcast <= sum_real[35:0];
            2'd1: broadcast <= {sum_imaginary[31:0], sum_real[39:36]};
            default: broadcast <= {28'd0, sum_imaginary[39:32]};
          endcase
        end
        default: broadcast <= broadcast;
      endcase
    end
  end

  // Pivot loop: at most 15 cycles from the diagonal register to the last scaled entry of every lane
  reg [4:0] pivot_age;
  reg       pivot_open;

  always @(posedge clk) begin
    if (!reset_n) begin
      pivot_age <= 5'd0;
      pivot_open <= 1'b0;
    end else if (|lane_pivot_written) begin
      pivot_age <= 5'd1;
      pivot_open <= 1'b1;
    end else if (pivot_open) begin
      if (&lane_scaled_last) begin
        pivot_open <= 1'b0;
      end else if (pivot_age != 5'd31) begin
        pivot_age <= pivot_age + 5'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (reset_n & pivot_open & (&lane_scaled_last)) begin
      assert (pivot_age <= 5'd15) else $error("pivot loop took %0d cycles", pivot_age);
    end
  end

  // Longest pivot loop seen, for the simulation's report
  reg [4:0] pivot_longest;

  always @(posedge clk) begin
    if (!reset_n) begin
      pivot_longest <= 5'd0;
    end else if (pivot_open & (&lane_scaled_last) & (pivot_age > pivot_longest)) begin
      pivot_longest <= pivot_age;
    end
  end

endmodule
