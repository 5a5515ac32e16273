// Broadcast and reduction hub between the sequencer and the lanes
//
// The hub sits at the centre of the lane field. Each cycle it registers one command for every lane
// and one broadcast operand, chosen from a lane's gather register, the scalar unit, the aligner, the
// compressor's twiddle or the converted sum. In the other direction it adds the lanes' partial sums
// in a two-stage adder tree and finds the largest lane magnitude in a two-stage maximum tree.
module vt_hub #(
  parameter LANES = 8,
  parameter COMMAND_WIDTH = 64
) (
  input                          clk,
  input                          reset_n,

  // Sequencer side
  input      [COMMAND_WIDTH-1:0] command,
  input      [2:0]               broadcast_select,
  input      [3:0]               gather_lane,
  input      [5:0]               sum_shift,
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

  // Command register
  always @(posedge clk) begin
    if (!reset_n) begin
      lane_command <= {COMMAND_WIDTH{1'b0}};
    end else begin
      lane_command <= command;
    end
  end

  // Gather
  reg [35:0] gather_value;

  always @* begin
    gather_value = 36'd0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (gather_lane == lane) begin
        gather_value = lane_gather[36*lane +: 36];
      end
    end
  end

  // Adder tree, first stage: groups of four lanes
  reg [45:0] group_real [0:GROUPS-1];
  reg [45:0] group_imaginary [0:GROUPS-1];
  reg [45:0] group_real_next [0:GROUPS-1];
  reg [45:0] group_imaginary_next [0:GROUPS-1];
  reg [39:0] group_maximum [0:GROUPS-1];
  reg [39:0] group_maximum_next [0:GROUPS-1];

  always @* begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      group_real_next[group] = 46'd0;
      group_imaginary_next[group] = 46'd0;
      group_maximum_next[group] = 40'd0;
    end
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      group_real_next[lane / 4] = group_real_next[lane / 4]
                                + {{6{lane_partial[80*lane + 39]}}, lane_partial[80*lane +: 40]};
      group_imaginary_next[lane / 4] = group_imaginary_next[lane / 4]
                                     + {{6{lane_partial[80*lane + 79]}}, lane_partial[80*lane + 40 +: 40]};
      if (lane_magnitude[40*lane +: 40] > group_maximum_next[lane / 4]) begin
        group_maximum_next[lane / 4] = lane_magnitude[40*lane +: 40];
      end
    end
  end

  always @(posedge clk) begin
    for (group = 0; group < GROUPS; group = group + 1) begin
      group_real[group] <= group_real_next[group];
      group_imaginary[group] <= group_imaginary_next[group];
      group_maximum[group] <= group_maximum_next[group];
    end
  end

  // Adder tree, second stage
  reg [47:0] total_real;
  reg [47:0] total_imaginary;
  reg [39:0] total_maximum;

  always @* begin
    total_real = 48'd0;
    total_imaginary = 48'd0;
    total_maximum = 40'd0;
    for (group = 0; group < GROUPS; group = group + 1) begin
      total_real = total_real + {{2{group_real[group][45]}}, group_real[group]};
      total_imaginary = total_imaginary + {{2{group_imaginary[group][45]}}, group_imaginary[group]};
      if (group_maximum[group] > total_maximum) begin
        total_maximum = group_maximum[group];
      end
    end
  end

  always @(posedge clk) begin
    sum_real <= total_real;
    sum_imaginary <= total_imaginary;
    maximum <= total_maximum;
  end

  // Sum converted to a broadcast operand: shift right, round half up, saturate to 18 bits
  wire [17:0] sum_real_operand;
  wire [17:0] sum_imaginary_operand;

  vt_round #(.IN_WIDTH(48), .OUT_WIDTH(18)) u_round_real (
    .value  (sum_real),
    .shift  (sum_shift),
    .result (sum_real_operand)
  );

  vt_round #(.IN_WIDTH(48), .OUT_WIDTH(18)) u_round_imaginary (
    .value  (sum_imaginary),
    .shift  (sum_shift),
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
          case (sum_shift[1:0])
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
    if (reset_n & pivot_open & (&lane_scaled_last) & (pivot_age > 5'd15)) begin
      $error("pivot loop took %0d cycles", pivot_age);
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
