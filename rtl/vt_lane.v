// One lane of the row-interleaved MAC array
//
// A lane owns the rows of its slots in zigzag order, with two covariance buffers, the working
// matrix and the vector store, one bank of each per four slots. Every lane runs the same command
// stream from the hub. A command names one slot and moves through a fixed pipeline: C0 command
// register and SRAM read, C2 SRAM data and operand select, C3 first multiply stage, C4 products,
// C5 accumulate and saturate, C6 rounding shift, saturation and write back. A command that
// starts its accumulator from a memory word reads that word at C2 instead, so it arrives at C4.
// A lane whose row does not meet the command's condition lets the command pass without effect.
module vt_lane #(
  parameter LANES = 8,
  parameter LANE = 0,
  parameter COMMAND_WIDTH = 41
) (
  input                          clk,
  input                          reset_n,
  input                          scan_en,

  // Command and broadcast operand from the hub
  input      [COMMAND_WIDTH-1:0] command,
  input      [35:0]              stage_2,
  input      [7:0]               stage_4,
  input      [17:0]              stage_5,
  input      [29:0]              stage_6,
  input      [35:0]              broadcast,

  // Covariance writes from ingest
  input                          ingest_valid,
  input                          ingest_buffer,
  input      [2:0]               ingest_slot,
  input      [4:0]               ingest_column,
  input      [63:0]              ingest_data,

  // To the hub
  output reg [35:0]              gather,
  output reg [79:0]              partial,
  output reg [39:0]              magnitude,

  // Pivot loop events: the diagonal register is written, the last scaled pair leaves the multiplier
  output                         pivot_written,
  output                         scaled_last
);

  localparam SLOTS = (32 + LANES - 1) / LANES;
  localparam BANKS = (SLOTS + 3) / 4;

  // Fields of a command's C0 part, shared with the sequencer
  localparam F_VALID = 0;
  localparam F_SLOT = 1;
  localparam F_OTHER_SLOT = 4;
  localparam F_ELEMENT = 7;
  localparam F_CONDITION = 12;
  localparam F_READ = 14;
  localparam F_READ_BUFFER = 16;
  localparam F_READ_HALF = 17;
  localparam F_COLUMN = 18;
  localparam F_STORE_ADDRESS = 23;
  localparam F_GATHER = 31;
  localparam F_REAL = 34;
  localparam F_STEP = 35;
  localparam F_CAPTURE_NEXT = 36;
  localparam F_ACC = 37;
  localparam F_DIAGONAL_READ = 40;

  localparam CONDITION_AT_OR_BELOW = 2'd1;
  localparam CONDITION_BELOW = 2'd2;
  localparam CONDITION_EQUAL = 2'd3;

  localparam MEMORY_NONE = 2'd0;
  localparam MEMORY_COVARIANCE = 2'd1;
  localparam MEMORY_WORKING = 2'd2;
  localparam MEMORY_VECTOR = 2'd3;

  localparam DATA_OPERAND = 2'd1;
  localparam DATA_RECIPROCAL = 2'd2;
  localparam DATA_MULTIPLIER = 2'd3;

  localparam A_MEMORY = 3'd0;
  localparam A_VECTOR = 3'd1;
  localparam A_ROW = 3'd2;
  localparam A_COLUMN = 3'd3;
  localparam A_MULTIPLIER = 3'd4;
  localparam A_STORED = 3'd5;
  localparam A_HELD = 3'd6;

  localparam B_VECTOR = 3'd1;
  localparam B_HELD = 3'd2;
  localparam B_RECIPROCAL = 3'd3;
  localparam B_ROW = 3'd4;
  localparam B_FORWARD = 3'd5;

  localparam ACC_RUNNING = 3'd1;
  localparam ACC_ROW = 3'd2;
  localparam ACC_MEMORY = 3'd3;
  localparam ACC_OWNER_ROW = 3'd4;
  localparam ACC_BUFFER = 3'd5;

  localparam DEST_ROW = 4'd1;
  localparam DEST_COLUMN = 4'd2;
  localparam DEST_MULTIPLIER = 4'd3;
  localparam DEST_PAIR = 4'd4;
  localparam DEST_ROW_SCALED = 4'd5;
  localparam DEST_VECTOR = 4'd6;
  localparam DEST_HELD = 4'd7;
  localparam DEST_HELD_STORED = 4'd8;
  localparam DEST_MAXIMUM = 4'd9;
  localparam DEST_DIAGONAL_KEY = 4'd10;

  localparam GATHER_ROW = 3'd1;
  localparam GATHER_VECTOR = 3'd3;
  localparam GATHER_DIAGONAL = 3'd4;

  localparam CAPTURE_SIGMA = 3'd1;
  localparam CAPTURE_RECIPROCAL = 3'd2;
  localparam CAPTURE_HELD = 3'd3;
  localparam CAPTURE_ROW_LOW = 3'd4;
  localparam CAPTURE_ROW_MIDDLE = 3'd5;
  localparam CAPTURE_ROW_HIGH = 3'd6;

  // The factorization's accumulator holds the working-matrix entry twelve bits up
  localparam UPDATE_SHIFT = 12;

  integer index;
  genvar slot_index;
  genvar bank;

  // Row of a slot, 63 for a slot past row 31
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

  // ---------------------------------------------------------------------------------------------
  // C0: command register, row test, early reads and the gather register

  reg [COMMAND_WIDTH-1:0] command_0;

  // Only the valid bits of the command registers are reset; the other fields matter only with them.
  always @(posedge clk) begin
    command_0 <= command;
    if (!reset_n) begin
      command_0[F_VALID] <= 1'b0;
    end
  end

  wire       valid_0 = command_0[F_VALID];
  wire [2:0] slot_0 = command_0[F_SLOT +: 3];
  wire [2:0] other_slot_0 = command_0[F_OTHER_SLOT +: 3];
  wire [5:0] element_0 = {1'b0, command_0[F_ELEMENT +: 5]};
  wire [5:0] row_0 = row_of(slot_0);
  wire [5:0] partner_row_0 = row_of(slot_0 | 3'd1);
  wire [4:0] column_0 = command_0[F_DIAGONAL_READ] ? row_0[4:0] : command_0[F_COLUMN +: 5];
  wire [2:0] acc_0 = command_0[F_ACC +: 3];
  wire       late_0 = (acc_0 == ACC_MEMORY) | (acc_0 == ACC_BUFFER);

  // A real-mode command scales a pair of slots and runs when either row needs it
  reg meets_0;
  reg partner_meets_0;

  always @* begin
    case (command_0[F_CONDITION +: 2])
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

  wire active_0 = valid_0 & ((meets_0 & ~row_0[5]) | (partner_meets_0 & ~partner_row_0[5] & command_0[F_REAL]));

  // Later parts of the command arrive at their own stages; the lane pipelines only what depends on
  // its rows: the row test, the diagonal, the owner, the forwarded and captured rows, the column.
  reg [35:0] stage_2_q;
  reg [7:0]  stage_4_q;
  reg [17:0] stage_5_q;
  reg [29:0] stage_6_q;

  always @(posedge clk) begin
    stage_2_q <= stage_2;
    stage_4_q <= stage_4;
    stage_5_q <= stage_5;
    stage_6_q <= stage_6;
    if (!reset_n) begin
      stage_2_q[0] <= 1'b0;
      stage_5_q[0] <= 1'b0;
      stage_6_q[0] <= 1'b0;
    end
  end

  wire diagonal_0 = (row_0[4:0] == column_0) & ~row_0[5];
  wire owner_0 = (row_of(other_slot_0) == element_0);
  wire forward_0 = (row_0 == element_0 + 6'd1);
  wire capture_hit_0 = (row_0 == element_0 + {5'd0, command_0[F_CAPTURE_NEXT]});

  reg [5:1] valid_pipe;
  reg [5:1] active_pipe;
  reg [6:1] diagonal_pipe;
  reg [4:1] owner_pipe;
  reg [2:1] forward_pipe;
  reg [2:1] capture_pipe;
  reg [4:0] column_1;
  reg [4:0] column_2;

  always @(posedge clk) begin
    if (!reset_n) begin
      valid_pipe <= 5'd0;
      active_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], valid_0};
      active_pipe <= {active_pipe[4:1], active_0};
    end
    diagonal_pipe <= {diagonal_pipe[5:1], diagonal_0};
    owner_pipe <= {owner_pipe[3:1], owner_0};
    forward_pipe <= {forward_pipe[1], forward_0};
    capture_pipe <= {capture_pipe[1], capture_hit_0};
    column_1 <= column_0;
    column_2 <= column_1;
  end

  // The stages' controls in the layout the datapath below reads
  wire [39:0] front_2 = {
    stage_2_q[29:27],      // 39:37 capture
    capture_pipe[2],       // 36 capture hit
    forward_pipe[2],       // 35 forward
    owner_pipe[2],         // 34 owner
    diagonal_pipe[2],      // 33 diagonal
    stage_2_q[26],         // 32 step
    stage_2_q[25],         // 31 sigma
    stage_2_q[24],         // 30 real
    stage_2_q[23:18],      // 29:24 shift A
    stage_2_q[17:15],      // 23:21 B
    stage_2_q[14:12],      // 20:18 A
    stage_2_q[11],         // 17 buffer
    2'd0,                  // 16:15
    stage_2_q[10],         // 14 late read
    stage_2_q[9:8],        // 13:12 read
    column_2,              // 11:7 column
    stage_2_q[7],          // 6 half
    stage_2_q[6:4],        // 5:3 other slot
    stage_2_q[3:1]         // 2:0 slot
  };

  wire [45:0] back_4 = {26'd0, stage_4_q[5:3], 4'd0, owner_pipe[4], 9'd0, stage_4_q[2:0]};

  wire [5:0] row_5 = row_of(stage_5_q[3:1]);

  wire [45:0] back_5 = {
    13'd0,
    stage_5_q[15],         // 32 maximum clear
    stage_5_q[17],         // 31 last
    stage_5_q[14],         // 30 emit
    6'd0,
    stage_5_q[10:7],       // 23:20 destination
    stage_5_q[6:4],        // 19:17 accumulator start
    stage_5_q[11],         // 16 negate
    stage_5_q[13],         // 15 conjugate B
    stage_5_q[12],         // 14 conjugate A
    stage_5_q[16],         // 13 real
    1'b0,
    1'b0,
    row_5[4:0],            // 10:6 row
    3'd0,
    stage_5_q[3:1]         // 2:0 slot
  };

  // Slot registers. Row sums also hold the 22-bit column entries of the factorization.
  wire [80*SLOTS-1:0] row_sum;
  wire [36*SLOTS-1:0] vector_entry;
  wire [36*SLOTS-1:0] column_held;
  wire [44*SLOTS-1:0] multiplier;
  reg [21:0] diagonal;
  reg [21:0] sigma;

  // Gather register: the lane's output to the hub. The forward solve's row sum leaves 16 bits down.
  reg [79:0] gather_row;
  reg [35:0] gather_held;
  reg [35:0] gather_vector;

  always @* begin
    gather_row = 80'd0;
    gather_held = 36'd0;
    gather_vector = 36'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if ({29'd0, other_slot_0} == index) begin
        gather_row = row_sum[80*index +: 80];
        gather_held = column_held[36*index +: 36];
        gather_vector = vector_entry[36*index +: 36];
      end
    end
  end

  wire [17:0] gather_real;
  wire [17:0] gather_imaginary;

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_gather_real (
    .value  (gather_row[39:0]),
    .shift  (6'd16),
    .result (gather_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_gather_imaginary (
    .value  (gather_row[79:40]),
    .shift  (6'd16),
    .result (gather_imaginary)
  );

  // A pivot diagonal being written in this cycle is forwarded, so the pivot gather can follow its
  // update by six commands instead of seven.
  wire [21:0] diagonal_rounded;
  wire [35:0] diagonal_now;

  assign diagonal_now = pivot_written ? {{14{diagonal_rounded[21]}}, diagonal_rounded} : {{14{diagonal[21]}}, diagonal};

  wire gather_enable = valid_0 & (command_0[F_GATHER +: 3] != 3'd0);
  wire gather_clk;

  vt_clock_gate u_gather_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (gather_enable),
    .scan_en   (scan_en),
    .gated_clk (gather_clk)
  );

  always @(posedge gather_clk) begin
    if (!reset_n) begin
      gather <= 36'd0;
    end else begin
      case (command_0[F_GATHER +: 3])
        GATHER_ROW: gather <= {gather_imaginary, gather_real};
        GATHER_VECTOR: gather <= gather_vector;
        GATHER_DIAGONAL: gather <= diagonal_now;
        default: gather <= gather_held;
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Memories

  wire [2:0] slot_2 = front_2[2:0];
  wire [1:0] early_read_0 = (active_0 & ~late_0) ? command_0[F_READ +: 2] : MEMORY_NONE;
  wire [1:0] late_read_2 = (active_pipe[2] & front_2[14]) ? front_2[13:12] : MEMORY_NONE;
  wire [1:0] read_memory = (early_read_0 != MEMORY_NONE) ? early_read_0 : late_read_2;
  wire       read_buffer = (early_read_0 != MEMORY_NONE) ? command_0[F_READ_BUFFER] : front_2[17];
  wire       read_half = (early_read_0 != MEMORY_NONE) ? command_0[F_READ_HALF] : front_2[6];
  wire [2:0] read_slot = (early_read_0 != MEMORY_NONE) ? slot_0 : slot_2;
  wire [4:0] read_column = (early_read_0 != MEMORY_NONE) ? column_0 : front_2[11:7];
  wire       read_bank = (BANKS > 1) ? read_slot[2] : 1'b0;
  wire [7:0] read_address = {read_half, read_slot[1:0], read_column};

  // Write-back registers (they drive the macros in the cycle after C6)
  reg        write_valid_7;
  reg [1:0]  write_memory_7;
  reg        write_buffer_7;
  reg        write_bank_7;
  reg [7:0]  write_address_7;
  reg [63:0] write_data_7;

  // Ingest writes cross the die from its west end, so they are registered again at the lane. The
  // buffer word holds the mantissa 14 bits up.
  reg        ingest_valid_q;
  reg        ingest_buffer_q;
  reg [2:0]  ingest_slot_q;
  reg [4:0]  ingest_column_q;
  reg [35:0] ingest_mantissa_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      ingest_valid_q <= 1'b0;
    end else begin
      ingest_valid_q <= ingest_valid;
    end
    ingest_buffer_q <= ingest_buffer;
    ingest_slot_q <= ingest_slot;
    ingest_column_q <= ingest_column;
    ingest_mantissa_q <= {ingest_data[49:32], ingest_data[17:0]};
  end

  wire        ingest_bank = (BANKS > 1) ? ingest_slot_q[2] : 1'b0;
  wire [7:0]  ingest_address = {1'b0, ingest_slot_q[1:0], ingest_column_q};
  wire [63:0] ingest_word = {ingest_mantissa_q[35:18], 14'd0, ingest_mantissa_q[17:0], 14'd0};

  // Sized for two banks; a lane with one bank reads zeros from the second
  wire [63:0]        covariance_data [0:3];
  wire [63:0]        working_data [0:1];
  wire [63:0]        store_data [0:1];
  wire [2*BANKS-1:0] ingest_lost;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      // Covariance buffers: the lane's own accesses win over ingest
      wire own_read_0 = (read_memory == MEMORY_COVARIANCE) & ~read_buffer & (read_bank == bank);
      wire own_read_1 = (read_memory == MEMORY_COVARIANCE) & read_buffer & (read_bank == bank);
      wire own_write_0 = write_valid_7 & (write_memory_7 == MEMORY_COVARIANCE) & ~write_buffer_7 & (write_bank_7 == bank);
      wire own_write_1 = write_valid_7 & (write_memory_7 == MEMORY_COVARIANCE) & write_buffer_7 & (write_bank_7 == bank);
      wire ingest_here_0 = ingest_valid_q & ~ingest_buffer_q & (ingest_bank == bank);
      wire ingest_here_1 = ingest_valid_q & ingest_buffer_q & (ingest_bank == bank);
      wire ingest_0 = ingest_here_0 & ~own_read_0 & ~own_write_0;
      wire ingest_1 = ingest_here_1 & ~own_read_1 & ~own_write_1;

      assign ingest_lost[2*bank] = ingest_here_0 & ~ingest_0;
      assign ingest_lost[2*bank+1] = ingest_here_1 & ~ingest_1;

      vt_ram_256x64 u_covariance_0 (
        .clk        (clk),
        .enable     (own_read_0 | own_write_0 | ingest_0),
        .write      (own_write_0 | ingest_0),
        .address    (own_read_0 ? read_address : own_write_0 ? write_address_7 : ingest_address),
        .write_data (own_write_0 ? write_data_7 : ingest_word),
        .read_data  (covariance_data[2*bank])
      );

      vt_ram_256x64 u_covariance_1 (
        .clk        (clk),
        .enable     (own_read_1 | own_write_1 | ingest_1),
        .write      (own_write_1 | ingest_1),
        .address    (own_read_1 ? read_address : own_write_1 ? write_address_7 : ingest_address),
        .write_data (own_write_1 ? write_data_7 : ingest_word),
        .read_data  (covariance_data[2*bank+1])
      );

      // Working matrix
      vt_regfile_128x64 u_working (
        .clk           (clk),
        .read_enable   ((read_memory == MEMORY_WORKING) & (read_bank == bank)),
        .read_address  (read_address[6:0]),
        .read_data     (working_data[bank]),
        .write_enable  (write_valid_7 & (write_memory_7 == MEMORY_WORKING) & (write_bank_7 == bank)),
        .write_address (write_address_7[6:0]),
        .write_data    (write_data_7)
      );

      // Vector store
      wire store_read = (read_memory == MEMORY_VECTOR) & (read_bank == bank);
      wire store_write = write_valid_7 & (write_memory_7 == MEMORY_VECTOR) & (write_bank_7 == bank);

      vt_ram_256x64 u_store (
        .clk        (clk),
        .enable     (store_read | store_write),
        .write      (store_write),
        .address    (store_read ? command_0[F_STORE_ADDRESS +: 8] : write_address_7),
        .write_data (write_data_7),
        .read_data  (store_data[bank])
      );

      // A write that meets a read on a single-port macro lands at the read's address
      always @(posedge clk) begin
        if (reset_n) begin
          assert (!(store_read & store_write)) else $error("lane %0d: vector store read and write in one cycle", LANE);
          assert (!(own_read_0 & own_write_0) & !(own_read_1 & own_write_1)) else $error("lane %0d: covariance read and write in one cycle", LANE);
        end
      end
    end
    for (bank = BANKS; bank < 2; bank = bank + 1) begin : g_no_bank
      assign covariance_data[2*bank] = 64'd0;
      assign covariance_data[2*bank+1] = 64'd0;
      assign working_data[bank] = 64'd0;
      assign store_data[bank] = 64'd0;
    end
  endgenerate

  // Data of a read issued two cycles ago, early (for C2) or late (for C4)
  reg [1:0]  data_memory_1;
  reg [1:0]  data_memory_2;
  reg        data_buffer_1;
  reg        data_buffer_2;
  reg        data_bank_1;
  reg        data_bank_2;
  reg [63:0] memory_data;

  always @(posedge clk) begin
    data_memory_1 <= read_memory;
    data_memory_2 <= data_memory_1;
    data_buffer_1 <= read_buffer;
    data_buffer_2 <= data_buffer_1;
    data_bank_1 <= read_bank;
    data_bank_2 <= data_bank_1;
  end

  always @* begin
    case (data_memory_2)
      MEMORY_COVARIANCE: memory_data = covariance_data[{data_bank_2, data_buffer_2}];
      MEMORY_WORKING: memory_data = working_data[data_bank_2];
      MEMORY_VECTOR: memory_data = store_data[data_bank_2];
      default: memory_data = 64'd0;
    endcase
  end

  // ---------------------------------------------------------------------------------------------
  // C2: operand select

  reg [79:0] row_at_2;
  reg [35:0] vector_at_2;
  reg [35:0] held_at_2;
  reg [43:0] multiplier_at_2;
  reg [43:0] odd_at_2;

  always @* begin
    row_at_2 = 80'd0;
    vector_at_2 = 36'd0;
    held_at_2 = 36'd0;
    multiplier_at_2 = 44'd0;
    odd_at_2 = 44'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if ({29'd0, slot_2} == index) begin
        row_at_2 = row_sum[80*index +: 80];
        vector_at_2 = vector_entry[36*index +: 36];
        held_at_2 = column_held[36*index +: 36];
        multiplier_at_2 = multiplier[44*index +: 44];
      end
      if ({29'd0, slot_2 | 3'd1} == index) begin
        odd_at_2 = {row_sum[80*index+40 +: 22], row_sum[80*index +: 22]};
      end
    end
  end

  // Buffer words become operands 14 bits down (8 for the trace); working-matrix words are operands
  wire [5:0]  shift_a_2 = front_2[29:24];
  wire [21:0] memory_real_operand;
  wire [21:0] memory_imaginary_operand;

  vt_operand u_memory_real (
    .value  (memory_data[31:0]),
    .shift  (shift_a_2),
    .result (memory_real_operand)
  );

  vt_operand u_memory_imaginary (
    .value  (memory_data[63:32]),
    .shift  (shift_a_2),
    .result (memory_imaginary_operand)
  );

  // Row sums become operands after the vector's renormalizing shift, once for both widths
  wire [39:0] row_real_shifted;
  wire [39:0] row_imaginary_shifted;
  wire [21:0] row_real_operand;
  wire [21:0] row_imaginary_operand;
  wire [17:0] row_real_narrow;
  wire [17:0] row_imaginary_narrow;

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(40)) u_row_real (
    .value  (row_at_2[39:0]),
    .shift  (shift_a_2),
    .result (row_real_shifted)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(40)) u_row_imaginary (
    .value  (row_at_2[79:40]),
    .shift  (shift_a_2),
    .result (row_imaginary_shifted)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_row_real_operand (
    .value  (row_real_shifted),
    .result (row_real_operand)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_row_imaginary_operand (
    .value  (row_imaginary_shifted),
    .result (row_imaginary_operand)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_row_real_narrow (
    .value  (row_real_shifted),
    .result (row_real_narrow)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_row_imaginary_narrow (
    .value  (row_imaginary_shifted),
    .result (row_imaginary_narrow)
  );

  wire [15:0] stored_real = slot_2[0] ? memory_data[47:32] : memory_data[15:0];
  wire [15:0] stored_imaginary = slot_2[0] ? memory_data[63:48] : memory_data[31:16];
  wire        real_2 = front_2[30];

  reg [21:0] a_real_next;
  reg [21:0] a_imaginary_next;
  reg [17:0] b_real_next;
  reg [17:0] b_imaginary_next;

  always @* begin
    case (front_2[20:18])
      A_MEMORY: begin
        a_real_next = memory_real_operand;
        a_imaginary_next = memory_imaginary_operand;
      end
      A_VECTOR: begin
        a_real_next = {{4{vector_at_2[17]}}, vector_at_2[17:0]};
        a_imaginary_next = {{4{vector_at_2[35]}}, vector_at_2[35:18]};
      end
      A_ROW: begin
        a_real_next = row_real_operand;
        a_imaginary_next = row_imaginary_operand;
      end
      A_COLUMN: begin
        a_real_next = row_at_2[21:0];
        a_imaginary_next = row_at_2[61:40];
      end
      A_MULTIPLIER: begin
        a_real_next = multiplier_at_2[21:0];
        a_imaginary_next = multiplier_at_2[43:22];
      end
      A_STORED: begin
        a_real_next = {{6{stored_real[15]}}, stored_real};
        a_imaginary_next = {{6{stored_imaginary[15]}}, stored_imaginary};
      end
      A_HELD: begin
        a_real_next = {{4{held_at_2[17]}}, held_at_2[17:0]};
        a_imaginary_next = {{4{held_at_2[35]}}, held_at_2[35:18]};
      end
      default: begin
        a_real_next = broadcast[21:0];
        a_imaginary_next = 22'd0;
      end
    endcase
    case (front_2[23:21])
      B_VECTOR: begin
        b_real_next = vector_at_2[17:0];
        b_imaginary_next = vector_at_2[35:18];
      end
      B_HELD: begin
        b_real_next = held_at_2[17:0];
        b_imaginary_next = held_at_2[35:18];
      end
      B_RECIPROCAL: begin
        b_real_next = memory_data[17:0];
        b_imaginary_next = 18'd0;
      end
      B_ROW: begin
        b_real_next = row_real_narrow;
        b_imaginary_next = row_imaginary_narrow;
      end
      B_FORWARD: begin
        b_real_next = front_2[35] ? broadcast[17:0] : held_at_2[17:0];
        b_imaginary_next = front_2[35] ? broadcast[35:18] : held_at_2[35:18];
      end
      default: begin
        b_real_next = broadcast[17:0];
        b_imaginary_next = broadcast[35:18];
      end
    endcase
  end

  // The real-mode shift comes with the reciprocal, from the broadcast or from the row's diagonal word
  wire [5:0] product_shift_2 = ((front_2[23:21] == B_RECIPROCAL) ? memory_data[23:18] : broadcast[23:18])
                             + stage_2_q[35:30];

  // ---------------------------------------------------------------------------------------------
  // C3-C4: multipliers, clocked only while a command is in flight

  wire mac_clk;

  vt_clock_gate u_mac_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (active_pipe[2] | active_pipe[3] | active_pipe[4]),
    .scan_en   (scan_en),
    .gated_clk (mac_clk)
  );

  reg [21:0] a_real_3;
  reg [21:0] a_imaginary_3;
  reg [21:0] pair_real_3;
  reg [21:0] pair_imaginary_3;
  reg [17:0] b_real_3;
  reg [17:0] b_imaginary_3;
  reg [5:0]  product_shift_3;
  reg [5:0]  product_shift_4;
  reg        real_3;
  reg        real_4;

  // The multipliers' inputs are chosen before this register: in real mode the second pair of
  // multipliers takes the odd slot's entry and every multiplier the one real broadcast operand.
  always @(posedge mac_clk) begin
    a_real_3 <= a_real_next;
    a_imaginary_3 <= a_imaginary_next;
    pair_real_3 <= real_2 ? odd_at_2[21:0] : a_real_next;
    pair_imaginary_3 <= real_2 ? odd_at_2[43:22] : a_imaginary_next;
    b_real_3 <= b_real_next;
    b_imaginary_3 <= real_2 ? b_real_next : b_imaginary_next;
    product_shift_3 <= product_shift_2;
    product_shift_4 <= product_shift_3;
    real_3 <= real_2;
    real_4 <= real_3;
  end

  // A real-mode product is scaled by a rounding shift at C5; its half unit is added in the
  // multiplier's final sum, so that C5 only shifts.
  wire        rounds_4 = real_4 & ~product_shift_4[5] & (product_shift_4 != 6'd0);
  wire [39:0] half_4 = rounds_4 ? (40'd1 << (product_shift_4[4:0] - 5'd1)) : 40'd0;

  wire [39:0] product_0;
  wire [39:0] product_1;
  wire [39:0] product_2;
  wire [39:0] product_3;

  vt_multiplier u_multiplier_0 (
    .clk     (mac_clk),
    .a       (a_real_3),
    .b       (b_real_3),
    .addend  (half_4),
    .product (product_0)
  );

  vt_multiplier u_multiplier_1 (
    .clk     (mac_clk),
    .a       (a_imaginary_3),
    .b       (b_imaginary_3),
    .addend  (half_4),
    .product (product_1)
  );

  vt_multiplier u_multiplier_2 (
    .clk     (mac_clk),
    .a       (pair_real_3),
    .b       (b_imaginary_3),
    .addend  (half_4),
    .product (product_2)
  );

  vt_multiplier u_multiplier_3 (
    .clk     (mac_clk),
    .a       (pair_imaginary_3),
    .b       (b_real_3),
    .addend  (half_4),
    .product (product_3)
  );

  // ---------------------------------------------------------------------------------------------
  // C4: the late memory word becomes the accumulator's start

  wire [21:0] late_real_operand;
  wire [21:0] late_imaginary_operand;
  wire [5:0]  shift_a_4 = stage_4_q[7] ? 6'd14 : 6'd0;

  vt_operand u_late_real (
    .value  (memory_data[31:0]),
    .shift  (shift_a_4),
    .result (late_real_operand)
  );

  vt_operand u_late_imaginary (
    .value  (memory_data[63:32]),
    .shift  (shift_a_4),
    .result (late_imaginary_operand)
  );

  // The shifted diagonal loses sigma here, as the factorization starts from it
  wire [22:0] shifted_diagonal = {late_real_operand[21], late_real_operand} - {sigma[21], sigma};
  wire        take_sigma = stage_4_q[6] & diagonal_pipe[4];
  wire [21:0] sigma_real = ~take_sigma ? late_real_operand
                         : (shifted_diagonal[22] & ~shifted_diagonal[21]) ? {1'b1, 21'd0}
                         : (~shifted_diagonal[22] & shifted_diagonal[21]) ? {1'b0, {21{1'b1}}}
                         : shifted_diagonal[21:0];
  wire [21:0] sigma_imaginary = take_sigma ? 22'd0 : late_imaginary_operand;

  // The accumulator's start is chosen one stage early, so C5 only adds and saturates. Row sums are
  // read here, one cycle before a command ahead of this one may write the same slot at C5; the
  // sequencer never issues a row read right behind a write of that row. The factorization starts
  // from W << 12, deflation from (B << 2) - 1 so that rounding the result by two gives B - rnd(t, 2).
  // The C4 part names the owner's slot for a start from the owner's row.
  wire [2:0] slot_4 = back_4[2:0];

  reg [79:0] row_at_4;

  always @* begin
    row_at_4 = 80'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if ({29'd0, slot_4} == index) begin
        row_at_4 = row_sum[80*index +: 80];
      end
    end
  end

  reg [41:0] start_real_5;
  reg [41:0] start_imaginary_5;

  always @(posedge clk) begin
    case (back_4[19:17])
      ACC_ROW: begin
        start_real_5 <= {{2{row_at_4[39]}}, row_at_4[39:0]};
        start_imaginary_5 <= {{2{row_at_4[79]}}, row_at_4[79:40]};
      end
      ACC_OWNER_ROW: begin
        start_real_5 <= back_4[12] ? {{2{row_at_4[39]}}, row_at_4[39:0]} : 42'd0;
        start_imaginary_5 <= back_4[12] ? {{2{row_at_4[79]}}, row_at_4[79:40]} : 42'd0;
      end
      ACC_MEMORY: begin
        start_real_5 <= {{8{sigma_real[21]}}, sigma_real, {UPDATE_SHIFT{1'b0}}};
        start_imaginary_5 <= {{8{sigma_imaginary[21]}}, sigma_imaginary, {UPDATE_SHIFT{1'b0}}};
      end
      ACC_BUFFER: begin
        start_real_5 <= {{8{memory_data[31]}}, memory_data[31:0], 2'b00} - 42'd1;
        start_imaginary_5 <= {{8{memory_data[63]}}, memory_data[63:32], 2'b00} - 42'd1;
      end
      default: begin
        start_real_5 <= 42'd0;
        start_imaginary_5 <= 42'd0;
      end
    endcase
  end

  // The real-mode shift amount, zero where the product is not shifted, one copy for each product
  wire [4:0] scale_amount_4 = ((product_shift_4 == 6'd0) | product_shift_4[5]) ? 5'd0 : product_shift_4[4:0];

  reg [4:0] scale_amount_0_5;
  reg [4:0] scale_amount_1_5;
  reg [4:0] scale_amount_2_5;
  reg [4:0] scale_amount_3_5;

  always @(posedge clk) begin
    scale_amount_0_5 <= scale_amount_4;
    scale_amount_1_5 <= scale_amount_4;
    scale_amount_2_5 <= scale_amount_4;
    scale_amount_3_5 <= scale_amount_4;
  end

  // ---------------------------------------------------------------------------------------------
  // C5: complex combine, accumulate and saturate in one cycle

  wire       active_5 = active_pipe[5];
  wire       valid_5 = stage_5_q[0];
  wire [2:0] slot_5 = back_5[2:0];
  wire [2:0] acc_5 = back_5[19:17];
  wire [3:0] destination_5 = back_5[23:20];

  reg [79:0] accumulator;

  wire [41:0] start_real = (acc_5 == ACC_RUNNING) ? {{2{accumulator[39]}}, accumulator[39:0]} : start_real_5;
  wire [41:0] start_imaginary = (acc_5 == ACC_RUNNING) ? {{2{accumulator[79]}}, accumulator[79:40]} : start_imaginary_5;

  // Conjugation and the negation are folded into the signs of the four products, so the start and
  // two products meet in one three-input sum: a carry-save stage and one carry-propagate adder.
  wire [41:0] wide_0 = active_5 ? {{2{product_0[39]}}, product_0} : 42'd0;
  wire [41:0] wide_1 = active_5 ? {{2{product_1[39]}}, product_1} : 42'd0;
  wire [41:0] wide_2 = active_5 ? {{2{product_2[39]}}, product_2} : 42'd0;
  wire [41:0] wide_3 = active_5 ? {{2{product_3[39]}}, product_3} : 42'd0;

  wire       negate_5 = back_5[16];
  wire       conjugate_a_5 = back_5[14];
  wire       conjugate_b_5 = back_5[15];

  // Signs: real = p0 - p1, or p0 + p1 when one operand is conjugated; imaginary = p2 + p3, p3 - p2
  // (conjugated B), p2 - p3 (conjugated A) or -(p2 + p3) (both); all flipped by the negation.
  wire minus_0 = negate_5;
  wire minus_1 = negate_5 ^ ~(conjugate_a_5 ^ conjugate_b_5);
  wire minus_2 = negate_5 ^ conjugate_b_5;
  wire minus_3 = negate_5 ^ conjugate_a_5;

  wire [41:0] term_0 = minus_0 ? ~wide_0 : wide_0;
  wire [41:0] term_1 = minus_1 ? ~wide_1 : wide_1;
  wire [41:0] term_2 = minus_2 ? ~wide_2 : wide_2;
  wire [41:0] term_3 = minus_3 ? ~wide_3 : wide_3;

  wire [41:0] sum_real = start_real + term_0 + term_1 + {40'd0, minus_0 & minus_1, minus_0 ^ minus_1};
  wire [41:0] sum_imaginary = start_imaginary + term_2 + term_3 + {40'd0, minus_2 & minus_3, minus_2 ^ minus_3};
  wire [39:0] saturated_real;
  wire [39:0] saturated_imaginary;

  vt_saturate #(.IN_WIDTH(42), .OUT_WIDTH(40)) u_saturate_real (
    .value  (sum_real),
    .result (saturated_real)
  );

  vt_saturate #(.IN_WIDTH(42), .OUT_WIDTH(40)) u_saturate_imaginary (
    .value  (sum_imaginary),
    .result (saturated_imaginary)
  );

  wire [79:0] result_5 = {saturated_imaginary, saturated_real};

  // Real-mode products, each rounded by the reciprocal's shift
  wire [39:0] scaled_0;
  wire [39:0] scaled_1;
  wire [39:0] scaled_2;
  wire [39:0] scaled_3;
  wire [21:0] scaled_narrow_0;
  wire [21:0] scaled_narrow_1;
  wire [21:0] scaled_narrow_2;
  wire [21:0] scaled_narrow_3;


  wire signed [39:0] signed_product_0 = product_0;

  assign scaled_0 = signed_product_0 >>> scale_amount_0_5;

  wire signed [39:0] signed_product_1 = product_1;

  assign scaled_1 = signed_product_1 >>> scale_amount_1_5;

  wire signed [39:0] signed_product_2 = product_2;

  assign scaled_2 = signed_product_2 >>> scale_amount_2_5;

  wire signed [39:0] signed_product_3 = product_3;

  assign scaled_3 = signed_product_3 >>> scale_amount_3_5;

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_0 (
    .value  (scaled_0),
    .result (scaled_narrow_0)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_1 (
    .value  (scaled_1),
    .result (scaled_narrow_1)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_2 (
    .value  (scaled_2),
    .result (scaled_narrow_2)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_3 (
    .value  (scaled_3),
    .result (scaled_narrow_3)
  );

  // Magnitudes for the maximum reductions, and the key of the largest diagonal (lowest row wins)
  wire [39:0] row_magnitude;
  wire [39:0] diagonal_key = {13'd0, start_real_5[33:12] ^ {1'b1, 21'd0}, 5'd31 - back_5[10:6]};

  // A maximum command starts from its row sum, so the row's magnitude comes from the start register
  vt_magnitude u_magnitude (
    .value  ({start_imaginary_5[39:0], start_real_5[39:0]}),
    .result (row_magnitude)
  );

  // Accumulator, partial sum and magnitude
  wire accumulator_enable = valid_5 & (active_5 | (acc_5 != ACC_RUNNING));
  wire accumulator_clk;

  vt_clock_gate u_accumulator_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (accumulator_enable),
    .scan_en   (scan_en),
    .gated_clk (accumulator_clk)
  );

  always @(posedge accumulator_clk) begin
    if (!reset_n) begin
      accumulator <= 80'd0;
    end else begin
      accumulator <= result_5;
    end
  end

  wire partial_enable = valid_5 & back_5[30];
  wire partial_clk;

  vt_clock_gate u_partial_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (partial_enable),
    .scan_en   (scan_en),
    .gated_clk (partial_clk)
  );

  always @(posedge partial_clk) begin
    if (!reset_n) begin
      partial <= 80'd0;
    end else begin
      partial <= accumulator_enable ? result_5 : accumulator;
    end
  end

  wire take_row_magnitude = active_5 & (destination_5 == DEST_MAXIMUM) & ((row_magnitude > magnitude) | back_5[32]);
  wire take_diagonal_key = active_5 & (destination_5 == DEST_DIAGONAL_KEY) & ((diagonal_key > magnitude) | back_5[32]);
  // The gate opens for every maximum command, so the comparisons only steer the register's input
  wire magnitude_command = active_5 & ((destination_5 == DEST_MAXIMUM) | (destination_5 == DEST_DIAGONAL_KEY));
  wire magnitude_enable = magnitude_command | (valid_5 & back_5[32]);
  wire magnitude_clk;

  vt_clock_gate u_magnitude_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (magnitude_enable),
    .scan_en   (scan_en),
    .gated_clk (magnitude_clk)
  );

  always @(posedge magnitude_clk) begin
    if (!reset_n) begin
      magnitude <= 40'd0;
    end else if (take_row_magnitude) begin
      magnitude <= row_magnitude;
    end else if (take_diagonal_key) begin
      magnitude <= diagonal_key;
    end else if (back_5[32]) begin
      magnitude <= 40'd0;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // C6: rounding shift of the result, once for every width, saturation and write back
  wire [45:0] back_6 = {
    stage_6_q[29:28],      // 45:44 write data
    stage_6_q[27:20],      // 43:36 write address
    stage_6_q[19],         // 35 write buffer
    stage_6_q[18:17],      // 34:33 write memory
    3'd0,
    stage_6_q[16:11],      // 29:24 shift R
    stage_6_q[10:7],       // 23:20 destination
    stage_6_q[6:4],        // 19:17 accumulator start
    5'd0,
    diagonal_pipe[6],      // 11 diagonal
    8'd0,
    stage_6_q[3:1]         // 2:0 slot
  };


  // The result reaches C6 in the accumulator: a command that passes this lane by leaves its running
  // value unchanged, and C6 only acts for commands that passed C5.
  wire [79:0] result_6 = accumulator;
  reg         active_6;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_6 <= 1'b0;
    end else begin
      active_6 <= active_5;
    end
  end

  wire [39:0] rounded_real;
  wire [39:0] rounded_imaginary;

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(40)) u_rounded_real (
    .value  (result_6[39:0]),
    .shift  (back_6[29:24]),
    .result (rounded_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(40)) u_rounded_imaginary (
    .value  (result_6[79:40]),
    .shift  (back_6[29:24]),
    .result (rounded_imaginary)
  );

  // The pivot diagonal has its own fixed rounder, so it is ready in the pivot loop's time
  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_diagonal (
    .value  (result_6[39:0]),
    .shift  (6'd12),
    .result (diagonal_rounded)
  );

  assign pivot_written = active_6 & back_6[11] & (back_6[23:20] == DEST_COLUMN);

  wire diagonal_clk;

  vt_clock_gate u_diagonal_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (pivot_written),
    .scan_en   (scan_en),
    .gated_clk (diagonal_clk)
  );

  always @(posedge diagonal_clk) begin
    diagonal <= diagonal_rounded;
  end

  // Saturation and the write-back choices follow the rounding shift in the same cycle
  wire [79:0] rounded_7 = {rounded_imaginary, rounded_real};
  wire [45:0] back_7 = back_6;
  wire        active_7 = active_6;
  wire        valid_7 = stage_6_q[0];

  wire [31:0] word_real;
  wire [31:0] word_imaginary;
  wire [21:0] operand_real;
  wire [21:0] operand_imaginary;
  wire [17:0] narrow_real;
  wire [17:0] narrow_imaginary;
  wire [15:0] store_real;
  wire [15:0] store_imaginary;

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(32)) u_word_real (
    .value  (rounded_7[39:0]),
    .result (word_real)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(32)) u_word_imaginary (
    .value  (rounded_7[79:40]),
    .result (word_imaginary)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_operand_real (
    .value  (rounded_7[39:0]),
    .result (operand_real)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_operand_imaginary (
    .value  (rounded_7[79:40]),
    .result (operand_imaginary)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_narrow_real (
    .value  (rounded_7[39:0]),
    .result (narrow_real)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_narrow_imaginary (
    .value  (rounded_7[79:40]),
    .result (narrow_imaginary)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(16)) u_store_real (
    .value  (rounded_7[39:0]),
    .result (store_real)
  );

  vt_saturate #(.IN_WIDTH(40), .OUT_WIDTH(16)) u_store_imaginary (
    .value  (rounded_7[79:40]),
    .result (store_imaginary)
  );

  wire [2:0] slot_7 = back_7[2:0];
  wire [3:0] destination_7 = back_7[23:20];
  wire [1:0] write_memory_7_next = back_7[34:33];

  reg [43:0] multiplier_at_7;

  always @* begin
    multiplier_at_7 = 44'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if ({29'd0, slot_7} == index) begin
        multiplier_at_7 = multiplier[44*index +: 44];
      end
    end
  end

  // Stored entries leave in pairs, the even slot waiting for the odd one
  reg [31:0] store_pair;

  wire pair_clk;

  vt_clock_gate u_pair_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (active_7 & ~slot_7[0] & (write_memory_7_next == MEMORY_VECTOR)),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always @(posedge pair_clk) begin
    store_pair <= {store_imaginary, store_real};
  end

  // A vector-store word is written by its odd slot's command, also where that slot holds no row
  wire write_now_7 = (write_memory_7_next == MEMORY_VECTOR) ? (valid_7 & slot_7[0])
                   : (active_7 & (write_memory_7_next != MEMORY_NONE));

  // Reciprocal held by the pivot row's owner (written below)
  reg [23:0] reciprocal_pending;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_valid_7 <= 1'b0;
    end else begin
      write_valid_7 <= write_now_7;
    end
    write_memory_7 <= write_memory_7_next;
    write_buffer_7 <= back_7[35];
    write_bank_7 <= (BANKS > 1) ? slot_7[2] : 1'b0;
    write_address_7 <= back_7[43:36];
    if (write_memory_7_next == MEMORY_VECTOR) begin
      write_data_7 <= {store_imaginary, store_real, store_pair};
    end else begin
      case (back_7[45:44])
        DATA_OPERAND: write_data_7 <= {{10{operand_imaginary[21]}}, operand_imaginary, {10{operand_real[21]}}, operand_real};
        DATA_RECIPROCAL: write_data_7 <= {40'd0, reciprocal_pending};
        DATA_MULTIPLIER: write_data_7 <= {{10{multiplier_at_7[43]}}, multiplier_at_7[43:22], {10{multiplier_at_7[21]}}, multiplier_at_7[21:0]};
        default: write_data_7 <= {back_7[11] & (back_7[19:17] == ACC_BUFFER) ? 32'd0 : word_imaginary, word_real};
      endcase
    end
  end

  // ---------------------------------------------------------------------------------------------
  // Slot registers, each behind its own clock gate

  wire       front_valid_2 = stage_2_q[0];
  wire [2:0] capture_2 = front_2[39:37];

  wire sigma_clk;

  vt_clock_gate u_sigma_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (front_valid_2 & (capture_2 == CAPTURE_SIGMA)),
    .scan_en   (scan_en),
    .gated_clk (sigma_clk)
  );

  always @(posedge sigma_clk) begin
    sigma <= broadcast[21:0];
  end

  // The pivot row's owner keeps its reciprocal until the next step command writes it into the
  // diagonal word of the working matrix, where the diagonal scaling reads it.

  wire pending_clk;

  vt_clock_gate u_pending_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (front_valid_2 & front_2[34] & (capture_2 == CAPTURE_RECIPROCAL)),
    .scan_en   (scan_en),
    .gated_clk (pending_clk)
  );

  always @(posedge pending_clk) begin
    reciprocal_pending <= broadcast[23:0];
  end

  generate
    for (slot_index = 0; slot_index < SLOTS; slot_index = slot_index + 1) begin : g_slot
      reg [79:0] row_value;
      reg [35:0] vector_value;
      reg [35:0] held_value;
      reg [43:0] multiplier_value;
      reg [43:0] next_value;

      assign row_sum[80*slot_index +: 80] = row_value;
      assign vector_entry[36*slot_index +: 36] = vector_value;
      assign column_held[36*slot_index +: 36] = held_value;
      assign multiplier[44*slot_index +: 44] = multiplier_value;

      // Row sums: captures at C2, accumulation and real-mode results at C5, column entries at C7
      wire row_capture = front_valid_2 & front_2[36] & (slot_2 == slot_index)
                       & ((capture_2 == CAPTURE_ROW_LOW) | (capture_2 == CAPTURE_ROW_MIDDLE) | (capture_2 == CAPTURE_ROW_HIGH));
      wire row_result = active_5 & (slot_5 == slot_index) & ((destination_5 == DEST_ROW) | (destination_5 == DEST_ROW_SCALED));
      wire row_column = active_7 & (slot_7 == slot_index) & (destination_7 == DEST_COLUMN);
      wire row_clk;

      vt_clock_gate u_row_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (row_capture | row_result | row_column),
        .scan_en   (scan_en),
        .gated_clk (row_clk)
      );

      always @(posedge row_clk) begin
        if (row_capture) begin
          case (capture_2)
            CAPTURE_ROW_LOW: row_value <= {row_value[79:36], broadcast};
            CAPTURE_ROW_MIDDLE: row_value <= {row_value[79:72], broadcast, row_value[35:0]};
            default: row_value <= {broadcast[7:0], row_value[71:0]};
          endcase
        end else if (row_result) begin
          row_value <= (destination_5 == DEST_ROW_SCALED) ? {scaled_1, scaled_0} : result_5;
        end else begin
          row_value <= {{18{operand_imaginary[21]}}, operand_imaginary, {18{operand_real[21]}}, operand_real};
        end
      end

      // Vector entries
      wire vector_clk;

      vt_clock_gate u_vector_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (active_7 & (slot_7 == slot_index) & (destination_7 == DEST_VECTOR)),
        .scan_en   (scan_en),
        .gated_clk (vector_clk)
      );

      always @(posedge vector_clk) begin
        vector_value <= {narrow_imaginary, narrow_real};
      end

      // Held entries: broadcast column of a step, back-solve results, coefficients, stored entries
      wire held_step = valid_0 & command_0[F_STEP];
      wire held_capture = front_valid_2 & front_2[36] & (slot_2 == slot_index) & (capture_2 == CAPTURE_HELD);
      wire held_result = active_7 & (slot_7 == slot_index) & ((destination_7 == DEST_HELD) | (destination_7 == DEST_HELD_STORED));
      wire held_clk;
      wire [17:0] step_real;
      wire [17:0] step_imaginary;

      vt_round #(.IN_WIDTH(22), .OUT_WIDTH(18)) u_step_real (
        .value  (row_value[21:0]),
        .shift  (6'd4),
        .result (step_real)
      );

      vt_round #(.IN_WIDTH(22), .OUT_WIDTH(18)) u_step_imaginary (
        .value  (row_value[61:40]),
        .shift  (6'd4),
        .result (step_imaginary)
      );

      vt_clock_gate u_held_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (held_step | held_capture | held_result),
        .scan_en   (scan_en),
        .gated_clk (held_clk)
      );

      always @(posedge held_clk) begin
        if (held_step) begin
          held_value <= {step_imaginary, step_real};
        end else if (held_capture) begin
          held_value <= broadcast;
        end else if (destination_7 == DEST_HELD) begin
          held_value <= {narrow_imaginary, narrow_real};
        end else begin
          held_value <= {{2{store_imaginary[15]}}, store_imaginary, {2{store_real[15]}}, store_real};
        end
      end

      // Multipliers of the current step, taken from the next step's at a step command
      wire multiplier_step = front_valid_2 & front_2[32];
      wire multiplier_result = active_7 & (slot_7 == slot_index) & (destination_7 == DEST_MULTIPLIER);
      wire multiplier_clk;

      vt_clock_gate u_multiplier_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (multiplier_step | multiplier_result),
        .scan_en   (scan_en),
        .gated_clk (multiplier_clk)
      );

      always @(posedge multiplier_clk) begin
        if (multiplier_step) begin
          multiplier_value <= next_value;
        end else begin
          multiplier_value <= {operand_imaginary, operand_real};
        end
      end

      // Next step's multipliers, two slots a real-mode command
      wire next_clk;

      vt_clock_gate u_next_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (active_5 & ((slot_5 | 3'd1) == (slot_index | 1)) & (destination_5 == DEST_PAIR)),
        .scan_en   (scan_en),
        .gated_clk (next_clk)
      );

      always @(posedge next_clk) begin
        if (slot_index % 2 == 0) begin
          next_value <= {scaled_narrow_1, scaled_narrow_0};
        end else begin
          next_value <= {scaled_narrow_3, scaled_narrow_2};
        end
      end

    end
  endgenerate

  // Pivot loop event: the last scaled pair of the column has left the multiplier
  assign scaled_last = valid_pipe[5] & back_5[13] & back_5[31];

  // An ingest write may never meet the lane's own access to the same buffer, and an early read
  // may never meet a late one.
  always @(posedge clk) begin
    if (reset_n) begin
      assert (!(|ingest_lost)) else $error("lane %0d: ingest write lost to the lane's own buffer access", LANE);
      assert (!(front_valid_2 & real_2 & (front_2[20:18] == A_COLUMN) & slot_2[0])) else $error("lane %0d: real-mode column command on an odd slot", LANE);
      assert (!((early_read_0 != MEMORY_NONE) & (late_read_2 != MEMORY_NONE))) else $error("lane %0d: early and late reads in one cycle", LANE);
    end
  end

endmodule
