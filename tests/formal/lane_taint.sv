// Where mutant 97 can make a lane's registers differ from the real lane's, from the lane's inputs
//
// The mutant opens the row gate of one slot for a column write that passes the lane by: the
// command at C6 names the slot with DEST_COLUMN and the lane's row test failed. The row sum then
// takes the running value where the real lane keeps its row. This module follows the lane's
// command pipeline from the same inputs (the command and its C2, C4, C5 and C6 parts) and keeps a
// taint bit for every register that such a write can reach, set where a register may take a
// differing value and cleared where both lanes write it from equal sources:
//
//   row       the slot's row sum
//   held      the slot's held entry, copied from the row sum at a step command
//   gather    the gather register, the lane's output to the hub
//   mac_3     the multiplier operands (C3), mac_4 the partial products, mac_5 the products
//   start_5   the accumulator's start taken from a row sum at C4
//   next      each slot's next multiplier, which takes the products in reset and under scan too
//   multiplier  each slot's multiplier, copied from the next one at a step command
//   write_7   the write-back data where it holds a multiplier
//
// The lane proof (lane_miter) holds the lanes equal outside these registers and shows the bits
// cover every difference, given that no command uses a tainted value (the uses below). The
// stream proof (lane_stream.sv) shows that the real block never does. The replica of the
// pipeline is compared with the lane's own registers in the lane proof.
module lane_taint #(
  parameter LANES = 8,
  parameter LANE = 6,
  parameter SLOT = 3,
  parameter COMMAND_WIDTH = 41
) (
  input                     clk,
  input                     reset_n,
  input                     scan_en,
  input [COMMAND_WIDTH-1:0] command,
  input [35:0]              stage_2,
  input [7:0]               stage_4,
  input [17:0]              stage_5,
  input [29:0]              stage_6,

  // Uses of a tainted value that must not happen
  output                    product_use,
  output                    start_use,
  output                    write_use
);

  localparam SLOTS = (32 + LANES - 1) / LANES;

  localparam CONDITION_AT_OR_BELOW = 2'd1;
  localparam CONDITION_BELOW = 2'd2;
  localparam CONDITION_EQUAL = 2'd3;

  localparam A_ROW = 3'd2;
  localparam A_COLUMN = 3'd3;
  localparam A_HELD = 3'd6;
  localparam B_HELD = 3'd2;
  localparam B_ROW = 3'd4;
  localparam B_FORWARD = 3'd5;

  localparam ACC_RUNNING = 3'd1;
  localparam ACC_ROW = 3'd2;
  localparam ACC_OWNER_ROW = 3'd4;

  localparam A_MULTIPLIER = 3'd4;

  localparam MEMORY_NONE = 2'd0;
  localparam MEMORY_VECTOR = 2'd3;
  localparam DATA_MULTIPLIER = 2'd3;

  localparam DEST_ROW = 4'd1;
  localparam DEST_COLUMN = 4'd2;
  localparam DEST_MULTIPLIER = 4'd3;
  localparam DEST_PAIR = 4'd4;
  localparam DEST_ROW_SCALED = 4'd5;
  localparam DEST_HELD = 4'd7;
  localparam DEST_HELD_STORED = 4'd8;
  localparam DEST_MAXIMUM = 4'd9;
  localparam DEST_DIAGONAL_KEY = 4'd10;

  localparam GATHER_ROW = 3'd1;
  localparam GATHER_VECTOR = 3'd3;
  localparam GATHER_DIAGONAL = 3'd4;

  localparam CAPTURE_HELD = 3'd3;
  localparam CAPTURE_ROW_LOW = 3'd4;
  localparam CAPTURE_ROW_MIDDLE = 3'd5;
  localparam CAPTURE_ROW_HIGH = 3'd6;

  // Row of a slot, 63 for a slot past row 31, as the lane numbers them
  function [5:0] row_of;
    input [2:0] slot;
    integer block;
    integer candidate;
    begin
      row_of = 6'd63;
      for (block = 0; block < SLOTS; block = block + 1) begin
        candidate = block * LANES + ((block % 2 == 0) ? LANE : LANES - 1 - LANE);
        if (({29'd0, slot} == block) & (candidate < 32)) begin
          row_of = candidate[5:0];
        end
      end
    end
  endfunction

  // Replica of the lane's command registers and row test
  reg [COMMAND_WIDTH-1:0] command_0;
  reg [35:0]              stage_2_q;
  reg [7:0]               stage_4_q;
  reg [17:0]              stage_5_q;
  reg [29:0]              stage_6_q;
  reg [5:1]               active_pipe;
  reg                     active_6;
  reg                     write_valid_7;
  reg [2:1]               forward_pipe;
  reg [2:1]               capture_pipe;

  wire       valid_0 = command_0[0];
  wire [2:0] slot_0 = command_0[3:1];
  wire [2:0] other_0 = command_0[6:4];
  wire [5:0] element_0 = {1'b0, command_0[11:7]};
  wire [1:0] condition_0 = command_0[13:12];
  wire [2:0] gather_0 = command_0[33:31];
  wire       real_0 = command_0[34];
  wire       step_0 = command_0[35];
  wire       capture_next_0 = command_0[36];
  wire [5:0] row_0 = row_of(slot_0);
  wire [5:0] partner_row_0 = row_of(slot_0 | 3'd1);

  reg meets_0;
  reg partner_meets_0;

  always @* begin
    case (condition_0)
      CONDITION_AT_OR_BELOW: begin
        meets_0 = (row_0 >= element_0);
        partner_meets_0 = (partner_row_0 >= element_0);
      end
      CONDITION_BELOW: begin
        meets_0 = (row_0 > element_0);
        partner_meets_0 = (partner_row_0 > element_0);
      end
      CONDITION_EQUAL: begin
        meets_0 = (row_0 == element_0);
        partner_meets_0 = 1'b0;
      end
      default: begin
        meets_0 = 1'b1;
        partner_meets_0 = 1'b1;
      end
    endcase
  end

  wire active_0 = valid_0 & ((meets_0 & ~row_0[5]) | (partner_meets_0 & ~partner_row_0[5] & real_0));
  wire forward_0 = (row_0 == element_0 + 6'd1);
  wire capture_hit_0 = (row_0 == element_0 + {5'd0, capture_next_0});

  wire [1:0] write_memory_6 = stage_6_q[18:17];
  wire [1:0] write_data_6 = stage_6_q[29:28];
  wire       write_now_7 = (write_memory_6 == MEMORY_VECTOR) ? (stage_6_q[0] & stage_6_q[1])
                         : (active_6 & (write_memory_6 != MEMORY_NONE));

  always @(posedge clk) begin
    command_0 <= command;
    stage_2_q <= stage_2;
    stage_4_q <= stage_4;
    stage_5_q <= stage_5;
    stage_6_q <= stage_6;
    forward_pipe <= {forward_pipe[1], forward_0};
    capture_pipe <= {capture_pipe[1], capture_hit_0};
    if (!reset_n) begin
      command_0[0] <= 1'b0;
      stage_2_q[0] <= 1'b0;
      stage_5_q[0] <= 1'b0;
      stage_6_q[0] <= 1'b0;
      active_pipe <= 5'd0;
      active_6 <= 1'b0;
      write_valid_7 <= 1'b0;
    end else begin
      active_pipe <= {active_pipe[4:1], active_0};
      active_6 <= active_pipe[5];
      write_valid_7 <= write_now_7;
    end
  end

  // The stages' fields as the lane reads them
  wire       front_valid_2 = stage_2_q[0];
  wire [2:0] slot_2 = stage_2_q[3:1];
  wire [2:0] a_2 = stage_2_q[14:12];
  wire [2:0] b_2 = stage_2_q[17:15];
  wire       real_2 = stage_2_q[24];
  wire [2:0] capture_2 = stage_2_q[29:27];
  wire [2:0] slot_4 = stage_4_q[2:0];
  wire [2:0] acc_4 = stage_4_q[5:3];
  wire       valid_5 = stage_5_q[0];
  wire [2:0] slot_5 = stage_5_q[3:1];
  wire [2:0] acc_5 = stage_5_q[6:4];
  wire [3:0] destination_5 = stage_5_q[10:7];
  wire       active_5 = active_pipe[5];
  wire [2:0] slot_7 = stage_6_q[3:1];
  wire [3:0] destination_7 = stage_6_q[10:7];
  wire       active_7 = active_6;

  // Taint bits, clear at power-up, where both lanes start alike
  reg row = 1'b0;
  reg held = 1'b0;
  reg gather = 1'b0;
  reg mac_3 = 1'b0;
  reg mac_4 = 1'b0;
  reg mac_5 = 1'b0;
  reg start_5 = 1'b0;
  reg [SLOTS-1:0] next = {SLOTS{1'b0}};
  reg [SLOTS-1:0] multiplier = {SLOTS{1'b0}};
  reg write_7 = 1'b0;

  // Row sum: a capture writes part of it, a result or a column write all of it from equal values,
  // and the mutant alone writes it for a column command that passes the lane by. Every gate is
  // open in reset and under scan, where both lanes take the same branch.
  wire row_capture = front_valid_2 & capture_pipe[2] & (slot_2 == SLOT)
                   & ((capture_2 == CAPTURE_ROW_LOW) | (capture_2 == CAPTURE_ROW_MIDDLE) | (capture_2 == CAPTURE_ROW_HIGH));
  wire row_result = active_5 & (slot_5 == SLOT) & ((destination_5 == DEST_ROW) | (destination_5 == DEST_ROW_SCALED));
  wire row_column = active_7 & (slot_7 == SLOT) & (destination_7 == DEST_COLUMN);
  wire row_open = row_capture | row_result | row_column | ~reset_n | scan_en;
  wire row_mutant = (slot_7 == SLOT) & (destination_7 == DEST_COLUMN);

  // Held entry: a step command copies the row sum; a capture, a result or a stored entry is equal
  wire held_step = valid_0 & step_0;
  wire held_capture = front_valid_2 & capture_pipe[2] & (slot_2 == SLOT) & (capture_2 == CAPTURE_HELD);
  wire held_result = active_7 & (slot_7 == SLOT) & ((destination_7 == DEST_HELD) | (destination_7 == DEST_HELD_STORED));
  wire held_open = held_step | held_capture | held_result | ~reset_n | scan_en;

  // Gather register: the slot's row sum or held entry where it names the slot
  wire gather_open = (valid_0 & (gather_0 != 3'd0)) | ~reset_n | scan_en;
  wire gather_taint = ~reset_n ? 1'b0
                    : (other_0 != SLOT) ? 1'b0
                    : (gather_0 == GATHER_ROW) ? row
                    : ((gather_0 == GATHER_VECTOR) | (gather_0 == GATHER_DIAGONAL)) ? 1'b0
                    : held;

  // Operands at C2: the row sum as A or B, as the odd entry of a real-mode pair, the held entry
  wire row_read_2 = (slot_2 == SLOT) & ((a_2 == A_ROW) | (a_2 == A_COLUMN) | (b_2 == B_ROW));
  wire odd_read_2 = (SLOT % 2 == 1) & ((slot_2 | 3'd1) == SLOT) & real_2;
  wire held_read_2 = (slot_2 == SLOT) & ((a_2 == A_HELD) | (b_2 == B_HELD) | ((b_2 == B_FORWARD) & ~forward_pipe[2]));
  wire multiplier_read_2 = (a_2 == A_MULTIPLIER) & (slot_2 < SLOTS) & multiplier[slot_2];
  wire operand_taint = (row & (row_read_2 | odd_read_2)) | (held & held_read_2) | multiplier_read_2;
  wire mac_open = active_pipe[2] | active_pipe[3] | active_pipe[4] | ~reset_n | scan_en;

  // Next multipliers take the scaled products of their pair; a step command copies them into the
  // multipliers, and a multiplier result writes an equal value
  wire multiplier_step = front_valid_2 & stage_2_q[26];
  wire [SLOTS-1:0] next_open;
  wire [SLOTS-1:0] multiplier_open;

  genvar slot_index;

  generate
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin : g_slot
      assign next_open[slot_index] = (active_5 & ((slot_5 | 3'd1) == (slot_index | 1)) & (destination_5 == DEST_PAIR))
                                   | ~reset_n | scan_en;
      assign multiplier_open[slot_index] = multiplier_step
                                         | (active_7 & (slot_7 == slot_index) & (destination_7 == DEST_MULTIPLIER))
                                         | ~reset_n | scan_en;
    end
  endgenerate

  // Write-back data from a multiplier, outside the vector store's writes
  wire write_7_taint = (write_memory_6 != MEMORY_VECTOR) & (write_data_6 == DATA_MULTIPLIER) & (slot_7 < SLOTS) & multiplier[slot_7];

  // Start at C4 from the slot's row sum
  wire start_read_4 = (slot_4 == SLOT) & ((acc_4 == ACC_ROW) | (acc_4 == ACC_OWNER_ROW));

  always @(posedge clk) begin
    if (row_open) begin
      row <= row_capture & row;
    end else if (row_mutant) begin
      row <= 1'b1;
    end
    if (held_open) begin
      held <= held_step & row;
    end
    if (gather_open) begin
      gather <= gather_taint;
    end
    if (mac_open) begin
      mac_3 <= operand_taint;
      mac_4 <= mac_3;
      mac_5 <= mac_4;
    end
    start_5 <= row & start_read_4;
    write_7 <= write_7_taint;
  end

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (next_open[index]) begin
        next[index] <= mac_5;
      end
      if (multiplier_open[index]) begin
        multiplier[index] <= multiplier_step & next[index];
      end
    end
  end

  // Uses: the products enter the sum and the scaled row only for an active command at C5 (the
  // next multipliers, which take them in reset and under scan too, are followed above); the start
  // enters the sum at C5 for any command there that does not run on, and the magnitude for a
  // maximum or key command. The accumulator is cleared in reset.
  assign product_use = mac_5 & active_5;
  assign start_use = start_5 & (((acc_5 != ACC_RUNNING) & (valid_5 | active_5 | scan_en))
                                | (active_5 & ((destination_5 == DEST_MAXIMUM) | (destination_5 == DEST_DIAGONAL_KEY))));
  // The write-back data reaches a memory only with its valid bit
  assign write_use = write_7 & write_valid_7;

endmodule
