// One lane of the row-interleaved MAC array
//
// A lane owns the rows of its slots in zigzag order, with two covariance buffers, the working
// matrix and the vector store, one bank of each per four slots. Every lane runs the same command
// stream from the hub. A command names one slot and moves through a fixed pipeline: C0 command
// register and SRAM read, C2 SRAM data and operand select, C3 first multiply stage, C4 products,
// C5 accumulate and saturate, C6 conversion and write back. A lane whose row does not meet the
// command's condition lets the command pass without effect.
module vt_lane #(
  parameter LANES = 8,
  parameter LANE = 0,
  parameter COMMAND_WIDTH = 112
) (
  input                          clk,
  input                          reset_n,
  input                          scan_en,

  // Command and broadcast operand from the hub
  input      [COMMAND_WIDTH-1:0] command,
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

  // Command fields, shared with the sequencer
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
  localparam F_WRITE = 31;
  localparam F_WRITE_BUFFER = 33;
  localparam F_WRITE_HALF = 34;
  localparam F_WRITE_COLUMN = 35;
  localparam F_WRITE_DATA = 40;
  localparam F_A = 42;
  localparam F_B = 45;
  localparam F_CONJUGATE_A = 48;
  localparam F_CONJUGATE_B = 49;
  localparam F_NEGATE = 50;
  localparam F_ACC = 51;
  localparam F_DESTINATION = 54;
  localparam F_SHIFT_A = 58;
  localparam F_SHIFT_R = 64;
  localparam F_GATHER = 70;
  localparam F_GATHER_SHIFT = 73;
  localparam F_REAL = 79;
  localparam F_STEP = 80;
  localparam F_EMIT = 81;
  localparam F_LAST = 82;
  localparam F_SIGMA = 83;
  localparam F_CAPTURE = 84;
  localparam F_CAPTURE_NEXT = 87;
  localparam F_MAXIMUM_CLEAR = 88;
  localparam F_DIAGONAL_READ = 89;

  // Conditions on the slot's row
  localparam CONDITION_ALL = 2'd0;
  localparam CONDITION_AT_OR_BELOW = 2'd1;
  localparam CONDITION_BELOW = 2'd2;
  localparam CONDITION_EQUAL = 2'd3;

  // Memories
  localparam MEMORY_NONE = 2'd0;
  localparam MEMORY_COVARIANCE = 2'd1;
  localparam MEMORY_WORKING = 2'd2;
  localparam MEMORY_VECTOR = 2'd3;

  // Written data
  localparam DATA_WORD = 2'd0;
  localparam DATA_OPERAND = 2'd1;
  localparam DATA_DEFLATED = 2'd2;
  localparam DATA_MULTIPLIER = 2'd3;

  // Matrix operand
  localparam A_MEMORY = 3'd0;
  localparam A_VECTOR = 3'd1;
  localparam A_ROW = 3'd2;
  localparam A_COLUMN = 3'd3;
  localparam A_MULTIPLIER = 3'd4;
  localparam A_STORED = 3'd5;
  localparam A_HELD = 3'd6;
  localparam A_BROADCAST = 3'd7;

  // Broadcast operand
  localparam B_BROADCAST = 3'd0;
  localparam B_VECTOR = 3'd1;
  localparam B_HELD = 3'd2;
  localparam B_RECIPROCAL = 3'd3;
  localparam B_ROW = 3'd4;
  localparam B_FORWARD = 3'd5;

  // Accumulator start
  localparam ACC_ZERO = 3'd0;
  localparam ACC_RUNNING = 3'd1;
  localparam ACC_ROW = 3'd2;
  localparam ACC_MEMORY = 3'd3;
  localparam ACC_OWNER_ROW = 3'd4;

  // Destinations
  localparam DEST_NONE = 4'd0;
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

  // Gather sources
  localparam GATHER_NONE = 3'd0;
  localparam GATHER_ROW = 3'd1;
  localparam GATHER_HELD = 3'd2;
  localparam GATHER_VECTOR = 3'd3;
  localparam GATHER_DIAGONAL = 3'd4;

  // Broadcast captures
  localparam CAPTURE_NONE = 3'd0;
  localparam CAPTURE_SIGMA = 3'd1;
  localparam CAPTURE_RECIPROCAL = 3'd2;
  localparam CAPTURE_HELD = 3'd3;
  localparam CAPTURE_ROW_LOW = 3'd4;
  localparam CAPTURE_ROW_MIDDLE = 3'd5;
  localparam CAPTURE_ROW_HIGH = 3'd6;

  // The factorization's accumulator holds the working-matrix entry twelve bits up
  localparam UPDATE_SHIFT = 12;

  // Column entries are broadcast four bits down
  localparam COLUMN_BROADCAST_SHIFT = 6'd4;

  integer index;
  genvar bank;

  // Row of a slot
  function [5:0] slot_row;
    input integer slot;
    begin
      slot_row = slot * LANES + ((slot % 2 == 0) ? LANE : LANES - 1 - LANE);
    end
  endfunction

  function [5:0] row_of;
    input [2:0] slot;
    begin
      row_of = 6'd63;
      for (index = 0; index < SLOTS; index = index + 1) begin
        if (slot == index) begin
          row_of = slot_row(index);
        end
      end
    end
  endfunction

  // Slot registers
  reg [35:0] vector_entry [0:SLOTS-1];
  reg [79:0] row_sum [0:SLOTS-1];
  reg [43:0] column_next [0:SLOTS-1];
  reg [35:0] column_held [0:SLOTS-1];
  reg [43:0] multiplier_next [0:SLOTS-1];
  reg [43:0] multiplier [0:SLOTS-1];
  reg [23:0] reciprocal [0:SLOTS-1];
  reg [21:0] diagonal;
  reg [21:0] sigma;

  // C0: command register and its row test
  reg [COMMAND_WIDTH-1:0] command_0;

  always @(posedge clk) begin
    if (!reset_n) begin
      command_0 <= {COMMAND_WIDTH{1'b0}};
    end else begin
      command_0 <= command;
    end
  end

  wire [2:0] slot_0;
  wire [2:0] other_slot_0;
  wire [4:0] element_0;
  wire [5:0] row_0;
  wire [5:0] partner_row_0;
  reg        meets_0;
  reg        partner_meets_0;
  reg        active_0;

  assign slot_0 = command_0[F_SLOT +: 3];
  assign other_slot_0 = command_0[F_OTHER_SLOT +: 3];
  assign element_0 = command_0[F_ELEMENT +: 5];
  assign row_0 = row_of(slot_0);
  assign partner_row_0 = row_of(slot_0 | 3'd1);

  // A real-mode command scales a pair of slots and runs when either row needs it
  always @* begin
    case (command_0[F_CONDITION +: 2])
      CONDITION_AT_OR_BELOW: begin
        meets_0 = (row_0 >= {1'b0, element_0});
        partner_meets_0 = (partner_row_0 >= {1'b0, element_0});
      end
      CONDITION_BELOW: begin
        meets_0 = (row_0 > {1'b0, element_0});
        partner_meets_0 = (partner_row_0 > {1'b0, element_0});
      end
      CONDITION_EQUAL: begin
        meets_0 = (row_0 == {1'b0, element_0});
        partner_meets_0 = 1'b0;
      end
      default: begin
        meets_0 = 1'b1;
        partner_meets_0 = 1'b1;
      end
    endcase
    meets_0 = meets_0 & (row_0 < 6'd32);
    partner_meets_0 = partner_meets_0 & (partner_row_0 < 6'd32) & command_0[F_REAL];
    active_0 = command_0[F_VALID] & (meets_0 | partner_meets_0);
  end

  wire [4:0] column_0;

  assign column_0 = command_0[F_DIAGONAL_READ] ? row_0[4:0] : command_0[F_COLUMN +: 5];

  // Command pipeline with the row facts decoded at C0
  reg [COMMAND_WIDTH-1:0] command_1;
  reg [COMMAND_WIDTH-1:0] command_2;
  reg [COMMAND_WIDTH-1:0] command_3;
  reg [COMMAND_WIDTH-1:0] command_4;
  reg [COMMAND_WIDTH-1:0] command_5;
  reg [5:1]               active_pipe;
  reg [5:1]               diagonal_pipe;
  reg [5:1]               owner_pipe;
  reg [5:1]               forward_pipe;
  reg [5:1]               capture_pipe;

  wire active_1 = active_pipe[1];
  wire active_2 = active_pipe[2];
  wire active_3 = active_pipe[3];
  wire active_4 = active_pipe[4];
  wire active_5 = active_pipe[5];

  always @(posedge clk) begin
    if (!reset_n) begin
      command_1 <= {COMMAND_WIDTH{1'b0}};
      command_2 <= {COMMAND_WIDTH{1'b0}};
      command_3 <= {COMMAND_WIDTH{1'b0}};
      command_4 <= {COMMAND_WIDTH{1'b0}};
      command_5 <= {COMMAND_WIDTH{1'b0}};
      active_pipe <= 5'd0;
    end else begin
      command_1 <= command_0;
      command_2 <= command_1;
      command_3 <= command_2;
      command_4 <= command_3;
      command_5 <= command_4;
      active_pipe <= {active_pipe[4:1], active_0};
    end
  end

  // The diagonal is where the row meets the read column, the owner holds the element's row, the
  // forwarded operand belongs to the row after the element, and a capture lands on its own row.
  wire [5:0] capture_row_0;

  assign capture_row_0 = {1'b0, element_0} + {5'd0, command_0[F_CAPTURE_NEXT]};

  always @(posedge clk) begin
    diagonal_pipe <= {diagonal_pipe[4:1], row_0 == {1'b0, column_0}};
    owner_pipe <= {owner_pipe[4:1], row_of(other_slot_0) == {1'b0, element_0}};
    forward_pipe <= {forward_pipe[4:1], row_0 == {1'b0, element_0} + 6'd1};
    capture_pipe <= {capture_pipe[4:1], command_0[F_VALID] & (row_0 == capture_row_0)};
  end

  // C0: gather register, the lane's output to the hub
  reg [79:0] gather_row;
  reg [35:0] gather_held;
  reg [35:0] gather_vector;

  always @* begin
    gather_row = 80'd0;
    gather_held = 36'd0;
    gather_vector = 36'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (other_slot_0 == index) begin
        gather_row = row_sum[index];
        gather_held = column_held[index];
        gather_vector = vector_entry[index];
      end
    end
  end

  wire [17:0] gather_real;
  wire [17:0] gather_imaginary;

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_gather_real (
    .value  (gather_row[39:0]),
    .shift  (command_0[F_GATHER_SHIFT +: 6]),
    .result (gather_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_gather_imaginary (
    .value  (gather_row[79:40]),
    .shift  (command_0[F_GATHER_SHIFT +: 6]),
    .result (gather_imaginary)
  );

  // A pivot diagonal being converted in this cycle is forwarded, so the pivot gather can follow its
  // update by six commands instead of seven.
  wire [35:0] diagonal_now;

  assign diagonal_now = pivot_written ? {{14{operand_real[21]}}, operand_real} : {{14{diagonal[21]}}, diagonal};

  always @(posedge clk) begin
    if (!reset_n) begin
      gather <= 36'd0;
    end else if (command_0[F_VALID]) begin
      case (command_0[F_GATHER +: 3])
        GATHER_ROW: gather <= {gather_imaginary, gather_real};
        GATHER_HELD: gather <= gather_held;
        GATHER_VECTOR: gather <= gather_vector;
        GATHER_DIAGONAL: gather <= diagonal_now;
        default: gather <= gather;
      endcase
    end
  end

  // C0: a new factorization step takes the column entries, converted for broadcast
  wire [17:0] step_real [0:SLOTS-1];
  wire [17:0] step_imaginary [0:SLOTS-1];

  generate
    genvar step_slot;
    for (step_slot = 0; step_slot < SLOTS; step_slot = step_slot + 1) begin : g_step
      vt_round #(.IN_WIDTH(22), .OUT_WIDTH(18)) u_step_real (
        .value  (column_next[step_slot][21:0]),
        .shift  (COLUMN_BROADCAST_SHIFT),
        .result (step_real[step_slot])
      );

      vt_round #(.IN_WIDTH(22), .OUT_WIDTH(18)) u_step_imaginary (
        .value  (column_next[step_slot][43:22]),
        .shift  (COLUMN_BROADCAST_SHIFT),
        .result (step_imaginary[step_slot])
      );
    end
  endgenerate

  // Memories
  wire [1:0] read_memory_0;
  wire       bank_0;
  wire [7:0] store_address_0;

  assign read_memory_0 = active_0 ? command_0[F_READ +: 2] : MEMORY_NONE;
  assign bank_0 = (BANKS > 1) ? slot_0[2] : 1'b0;
  assign store_address_0 = command_0[F_STORE_ADDRESS +: 8];

  // Write-back registers (C6 drives the macros)
  reg        write_valid_6;
  reg [1:0]  write_memory_6;
  reg        write_buffer_6;
  reg        write_bank_6;
  reg [7:0]  write_address_6;
  reg [63:0] write_data_6;

  // Ingest writes, registered at the lane. Ingest sends the 16-bit mantissa (17 bits for a negated
  // quadrature), and the buffer word holds it 14 bits up.
  reg        ingest_valid_q;
  reg        ingest_buffer_q;
  reg [2:0]  ingest_slot_q;
  reg [4:0]  ingest_column_q;
  reg [63:0] ingest_data_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      ingest_valid_q <= 1'b0;
    end else begin
      ingest_valid_q <= ingest_valid;
    end
    ingest_buffer_q <= ingest_buffer;
    ingest_slot_q <= ingest_slot;
    ingest_column_q <= ingest_column;
    ingest_data_q <= {ingest_data[49:32], 14'd0, ingest_data[17:0], 14'd0};
  end

  wire ingest_bank;

  assign ingest_bank = (BANKS > 1) ? ingest_slot_q[2] : 1'b0;

  wire [63:0] covariance_data [0:2*BANKS-1];
  wire [63:0] working_data [0:BANKS-1];
  wire [63:0] store_data [0:BANKS-1];
  wire [2*BANKS-1:0] ingest_lost;

  generate
    for (bank = 0; bank < BANKS; bank = bank + 1) begin : g_bank
      // Covariance buffers: the lane's own accesses win over ingest
      wire       own_read_0;
      wire       own_read_1;
      wire       own_write_0;
      wire       own_write_1;
      wire       ingest_here_0;
      wire       ingest_here_1;
      wire       ingest_0;
      wire       ingest_1;
      wire [7:0] own_read_address;
      wire [7:0] ingest_address;

      assign own_read_0 = (read_memory_0 == MEMORY_COVARIANCE) & ~command_0[F_READ_BUFFER] & (bank_0 == bank);
      assign own_read_1 = (read_memory_0 == MEMORY_COVARIANCE) & command_0[F_READ_BUFFER] & (bank_0 == bank);
      assign own_write_0 = write_valid_6 & (write_memory_6 == MEMORY_COVARIANCE) & ~write_buffer_6 & (write_bank_6 == bank);
      assign own_write_1 = write_valid_6 & (write_memory_6 == MEMORY_COVARIANCE) & write_buffer_6 & (write_bank_6 == bank);
      assign ingest_here_0 = ingest_valid_q & ~ingest_buffer_q & (ingest_bank == bank);
      assign ingest_here_1 = ingest_valid_q & ingest_buffer_q & (ingest_bank == bank);
      assign ingest_0 = ingest_here_0 & ~own_read_0 & ~own_write_0;
      assign ingest_1 = ingest_here_1 & ~own_read_1 & ~own_write_1;
      assign ingest_lost[2*bank] = ingest_here_0 & ~ingest_0;
      assign ingest_lost[2*bank+1] = ingest_here_1 & ~ingest_1;
      assign own_read_address = {command_0[F_READ_HALF], slot_0[1:0], column_0};
      assign ingest_address = {1'b0, ingest_slot_q[1:0], ingest_column_q};

      vt_ram_256x64 u_covariance_0 (
        .clk        (clk),
        .enable     (own_read_0 | own_write_0 | ingest_0),
        .write      (own_write_0 | ingest_0),
        .address    (own_read_0 ? own_read_address : own_write_0 ? write_address_6 : ingest_address),
        .write_data (own_write_0 ? write_data_6 : ingest_data_q),
        .read_data  (covariance_data[2*bank])
      );

      vt_ram_256x64 u_covariance_1 (
        .clk        (clk),
        .enable     (own_read_1 | own_write_1 | ingest_1),
        .write      (own_write_1 | ingest_1),
        .address    (own_read_1 ? own_read_address : own_write_1 ? write_address_6 : ingest_address),
        .write_data (own_write_1 ? write_data_6 : ingest_data_q),
        .read_data  (covariance_data[2*bank+1])
      );

      // Working matrix
      vt_regfile_128x64 u_working (
        .clk           (clk),
        .read_enable   ((read_memory_0 == MEMORY_WORKING) & (bank_0 == bank)),
        .read_address  ({slot_0[1:0], column_0}),
        .read_data     (working_data[bank]),
        .write_enable  (write_valid_6 & (write_memory_6 == MEMORY_WORKING) & (write_bank_6 == bank)),
        .write_address (write_address_6[6:0]),
        .write_data    (write_data_6)
      );

      // Vector store
      wire store_read;
      wire store_write;

      assign store_read = (read_memory_0 == MEMORY_VECTOR) & (bank_0 == bank);
      assign store_write = write_valid_6 & (write_memory_6 == MEMORY_VECTOR) & (write_bank_6 == bank);

      vt_ram_256x64 u_store (
        .clk        (clk),
        .enable     (store_read | store_write),
        .write      (store_write),
        .address    (store_read ? store_address_0 : write_address_6),
        .write_data (write_data_6),
        .read_data  (store_data[bank])
      );
    end
  endgenerate

  // C2: SRAM data
  wire [1:0] read_memory_2;
  wire       bank_2;
  reg [63:0] memory_data_2;

  assign read_memory_2 = command_2[F_READ +: 2];
  assign bank_2 = (BANKS > 1) ? command_2[F_SLOT + 2] : 1'b0;

  always @* begin
    case (read_memory_2)
      MEMORY_COVARIANCE: memory_data_2 = covariance_data[{bank_2, command_2[F_READ_BUFFER]}];
      MEMORY_WORKING: memory_data_2 = working_data[bank_2];
      MEMORY_VECTOR: memory_data_2 = store_data[bank_2];
      default: memory_data_2 = 64'd0;
    endcase
  end

  // C2: slot registers for the operands
  wire [2:0]  slot_2;
  reg  [35:0] vector_at_2;
  reg  [79:0] row_at_2;
  reg  [43:0] column_at_2;
  reg  [43:0] column_pair_at_2;
  reg  [43:0] column_even_at_2;
  reg  [43:0] multiplier_at_2;
  reg  [35:0] held_at_2;
  reg  [23:0] reciprocal_at_2;

  assign slot_2 = command_2[F_SLOT +: 3];

  always @* begin
    vector_at_2 = 36'd0;
    row_at_2 = 80'd0;
    column_at_2 = 44'd0;
    column_pair_at_2 = 44'd0;
    column_even_at_2 = 44'd0;
    multiplier_at_2 = 44'd0;
    held_at_2 = 36'd0;
    reciprocal_at_2 = 24'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (slot_2 == index) begin
        vector_at_2 = vector_entry[index];
        row_at_2 = row_sum[index];
        column_at_2 = column_next[index];
        multiplier_at_2 = multiplier[index];
        held_at_2 = column_held[index];
        reciprocal_at_2 = reciprocal[index];
      end
      if ((slot_2 | 3'd1) == index) begin
        column_pair_at_2 = column_next[index];
      end
      if ((slot_2 & 3'd6) == index) begin
        column_even_at_2 = column_next[index];
      end
    end
  end

  // C2: conversions of the memory word and the row sum into operands
  wire [5:0]  shift_a_2;
  wire [21:0] memory_real_operand;
  wire [21:0] memory_imaginary_operand;
  wire [21:0] row_real_operand;
  wire [21:0] row_imaginary_operand;
  wire [17:0] row_real_narrow;
  wire [17:0] row_imaginary_narrow;
  wire [15:0] stored_real;
  wire [15:0] stored_imaginary;

  assign shift_a_2 = command_2[F_SHIFT_A +: 6];
  assign stored_real = command_2[F_SLOT] ? memory_data_2[47:32] : memory_data_2[15:0];
  assign stored_imaginary = command_2[F_SLOT] ? memory_data_2[63:48] : memory_data_2[31:16];

  vt_round #(.IN_WIDTH(32), .OUT_WIDTH(22), .LEFT_MAX(8)) u_memory_real (
    .value  (memory_data_2[31:0]),
    .shift  (shift_a_2),
    .result (memory_real_operand)
  );

  vt_round #(.IN_WIDTH(32), .OUT_WIDTH(22), .LEFT_MAX(8)) u_memory_imaginary (
    .value  (memory_data_2[63:32]),
    .shift  (shift_a_2),
    .result (memory_imaginary_operand)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22), .LEFT_MAX(20)) u_row_real (
    .value  (row_at_2[39:0]),
    .shift  (shift_a_2),
    .result (row_real_operand)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22), .LEFT_MAX(20)) u_row_imaginary (
    .value  (row_at_2[79:40]),
    .shift  (shift_a_2),
    .result (row_imaginary_operand)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18), .LEFT_MAX(20)) u_row_real_narrow (
    .value  (row_at_2[39:0]),
    .shift  (shift_a_2),
    .result (row_real_narrow)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18), .LEFT_MAX(20)) u_row_imaginary_narrow (
    .value  (row_at_2[79:40]),
    .shift  (shift_a_2),
    .result (row_imaginary_narrow)
  );

  // The shifted diagonal loses sigma at the memory operand, as the factorization starts from it
  wire [22:0] shifted_diagonal;
  wire [21:0] memory_start_real;
  wire [21:0] memory_start_imaginary;
  wire        take_sigma;

  assign take_sigma = command_2[F_SIGMA] & diagonal_pipe[2];
  assign shifted_diagonal = {memory_real_operand[21], memory_real_operand} - {sigma[21], sigma};
  assign memory_start_real = ~take_sigma ? memory_real_operand
                           : (shifted_diagonal[22] & ~shifted_diagonal[21]) ? {1'b1, 21'd0}
                           : (~shifted_diagonal[22] & shifted_diagonal[21]) ? {1'b0, {21{1'b1}}}
                           : shifted_diagonal[21:0];
  assign memory_start_imaginary = take_sigma ? 22'd0 : memory_imaginary_operand;

  // C2: operand select
  reg [21:0] a_real_next;
  reg [21:0] a_imaginary_next;
  reg [17:0] b_real_next;
  reg [17:0] b_imaginary_next;

  always @* begin
    case (command_2[F_A +: 3])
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
        a_real_next = command_2[F_REAL] ? column_even_at_2[21:0] : column_at_2[21:0];
        a_imaginary_next = command_2[F_REAL] ? column_even_at_2[43:22] : column_at_2[43:22];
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
    case (command_2[F_B +: 3])
      B_VECTOR: begin
        b_real_next = vector_at_2[17:0];
        b_imaginary_next = vector_at_2[35:18];
      end
      B_HELD: begin
        b_real_next = held_at_2[17:0];
        b_imaginary_next = held_at_2[35:18];
      end
      B_RECIPROCAL: begin
        b_real_next = reciprocal_at_2[17:0];
        b_imaginary_next = 18'd0;
      end
      B_ROW: begin
        b_real_next = row_real_narrow;
        b_imaginary_next = row_imaginary_narrow;
      end
      B_FORWARD: begin
        b_real_next = forward_pipe[2] ? broadcast[17:0] : held_at_2[17:0];
        b_imaginary_next = forward_pipe[2] ? broadcast[35:18] : held_at_2[35:18];
      end
      default: begin
        b_real_next = broadcast[17:0];
        b_imaginary_next = broadcast[35:18];
      end
    endcase
  end

  // C2: broadcast captures and the step change of multipliers
  wire [2:0] capture_2;
  wire [2:0] other_slot_2;

  assign capture_2 = command_2[F_CAPTURE +: 3];
  assign other_slot_2 = command_2[F_OTHER_SLOT +: 3];

  always @(posedge clk) begin
    if (command_2[F_VALID] & (capture_2 == CAPTURE_SIGMA)) begin
      sigma <= broadcast[21:0];
    end
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (command_2[F_VALID] & owner_pipe[2] & (other_slot_2 == index) & (capture_2 == CAPTURE_RECIPROCAL)) begin
        reciprocal[index] <= broadcast[23:0];
      end
    end
  end

  // The MAC's pipeline registers are clocked only while a command is in flight
  wire mac_clk;

  vt_clock_gate u_mac_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (active_2 | active_3 | active_4),
    .scan_en   (scan_en),
    .gated_clk (mac_clk)
  );

  // C3: operand registers
  reg [21:0] a_real_3;
  reg [21:0] a_imaginary_3;
  reg [21:0] pair_real_3;
  reg [21:0] pair_imaginary_3;
  reg [17:0] b_real_3;
  reg [17:0] b_imaginary_3;
  reg [5:0]  product_shift_3;
  reg [5:0]  product_shift_4;
  reg [5:0]  product_shift_5;
  reg [21:0] start_real_3;
  reg [21:0] start_imaginary_3;
  reg [21:0] start_real_4;
  reg [21:0] start_imaginary_4;
  reg [21:0] start_real_5;
  reg [21:0] start_imaginary_5;
  reg [63:0] memory_data_3;
  reg [63:0] memory_data_4;
  reg [63:0] memory_data_5;

  wire [5:0] reciprocal_shift_2;

  assign reciprocal_shift_2 = ((command_2[F_B +: 3] == B_RECIPROCAL) ? reciprocal_at_2[23:18] : broadcast[23:18])
                            + command_2[F_SHIFT_R +: 6];

  always @(posedge mac_clk) begin
    a_real_3 <= a_real_next;
    a_imaginary_3 <= a_imaginary_next;
    pair_real_3 <= column_pair_at_2[21:0];
    pair_imaginary_3 <= column_pair_at_2[43:22];
    b_real_3 <= b_real_next;
    b_imaginary_3 <= b_imaginary_next;
    product_shift_3 <= reciprocal_shift_2;
    product_shift_4 <= product_shift_3;
    start_real_3 <= memory_start_real;
    start_imaginary_3 <= memory_start_imaginary;
    start_real_4 <= start_real_3;
    start_imaginary_4 <= start_imaginary_3;
    memory_data_3 <= memory_data_2;
    memory_data_4 <= memory_data_3;
  end

  always @(posedge clk) begin
    product_shift_5 <= product_shift_4;
    start_real_5 <= start_real_4;
    start_imaginary_5 <= start_imaginary_4;
    memory_data_5 <= memory_data_4;
  end

  // C3-C4: four real multipliers; in real mode they scale two entries by one real operand
  wire        real_3;
  wire [39:0] product_0;
  wire [39:0] product_1;
  wire [39:0] product_2;
  wire [39:0] product_3;

  assign real_3 = command_3[F_REAL];

  vt_multiplier u_multiplier_0 (
    .clk     (mac_clk),
    .a       (a_real_3),
    .b       (b_real_3),
    .product (product_0)
  );

  vt_multiplier u_multiplier_1 (
    .clk     (mac_clk),
    .a       (a_imaginary_3),
    .b       (real_3 ? b_real_3 : b_imaginary_3),
    .product (product_1)
  );

  vt_multiplier u_multiplier_2 (
    .clk     (mac_clk),
    .a       (real_3 ? pair_real_3 : a_real_3),
    .b       (real_3 ? b_real_3 : b_imaginary_3),
    .product (product_2)
  );

  vt_multiplier u_multiplier_3 (
    .clk     (mac_clk),
    .a       (real_3 ? pair_imaginary_3 : a_imaginary_3),
    .b       (b_real_3),
    .product (product_3)
  );

  // C5: complex combine, accumulate and saturate in one cycle
  wire [2:0]  slot_5;
  wire [2:0]  other_slot_5;
  reg  [79:0] row_at_5;
  reg  [79:0] other_row_at_5;
  reg  [79:0] accumulator;

  assign slot_5 = command_5[F_SLOT +: 3];
  assign other_slot_5 = command_5[F_OTHER_SLOT +: 3];

  always @* begin
    row_at_5 = 80'd0;
    other_row_at_5 = 80'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (slot_5 == index) begin
        row_at_5 = row_sum[index];
      end
      if (other_slot_5 == index) begin
        other_row_at_5 = row_sum[index];
      end
    end
  end

  reg [41:0] start_real;
  reg [41:0] start_imaginary;

  always @* begin
    case (command_5[F_ACC +: 3])
      ACC_RUNNING: begin
        start_real = {{2{accumulator[39]}}, accumulator[39:0]};
        start_imaginary = {{2{accumulator[79]}}, accumulator[79:40]};
      end
      ACC_ROW: begin
        start_real = {{2{row_at_5[39]}}, row_at_5[39:0]};
        start_imaginary = {{2{row_at_5[79]}}, row_at_5[79:40]};
      end
      ACC_MEMORY: begin
        start_real = {{8{start_real_5[21]}}, start_real_5, {UPDATE_SHIFT{1'b0}}};
        start_imaginary = {{8{start_imaginary_5[21]}}, start_imaginary_5, {UPDATE_SHIFT{1'b0}}};
      end
      ACC_OWNER_ROW: begin
        start_real = owner_pipe[5] ? {{2{other_row_at_5[39]}}, other_row_at_5[39:0]} : 42'd0;
        start_imaginary = owner_pipe[5] ? {{2{other_row_at_5[79]}}, other_row_at_5[79:40]} : 42'd0;
      end
      default: begin
        start_real = 42'd0;
        start_imaginary = 42'd0;
      end
    endcase
  end

  // Conjugation is folded into how the four products combine
  reg [41:0] product_real;
  reg [41:0] product_imaginary;

  wire [41:0] wide_0 = {{2{product_0[39]}}, product_0};
  wire [41:0] wide_1 = {{2{product_1[39]}}, product_1};
  wire [41:0] wide_2 = {{2{product_2[39]}}, product_2};
  wire [41:0] wide_3 = {{2{product_3[39]}}, product_3};

  always @* begin
    case ({command_5[F_CONJUGATE_A], command_5[F_CONJUGATE_B]})
      2'b01: begin
        product_real = wide_0 + wide_1;
        product_imaginary = wide_3 - wide_2;
      end
      2'b10: begin
        product_real = wide_0 + wide_1;
        product_imaginary = wide_2 - wide_3;
      end
      2'b11: begin
        product_real = wide_0 - wide_1;
        product_imaginary = -(wide_2 + wide_3);
      end
      default: begin
        product_real = wide_0 - wide_1;
        product_imaginary = wide_2 + wide_3;
      end
    endcase
    if (!active_5) begin
      product_real = 42'd0;
      product_imaginary = 42'd0;
    end
  end

  wire [41:0] sum_real;
  wire [41:0] sum_imaginary;
  wire [39:0] saturated_real;
  wire [39:0] saturated_imaginary;
  wire [79:0] result_5;

  assign sum_real = command_5[F_NEGATE] ? start_real - product_real : start_real + product_real;
  assign sum_imaginary = command_5[F_NEGATE] ? start_imaginary - product_imaginary : start_imaginary + product_imaginary;

  vt_round #(.IN_WIDTH(42), .OUT_WIDTH(40)) u_saturate_real (
    .value  (sum_real),
    .shift  (6'd0),
    .result (saturated_real)
  );

  vt_round #(.IN_WIDTH(42), .OUT_WIDTH(40)) u_saturate_imaginary (
    .value  (sum_imaginary),
    .shift  (6'd0),
    .result (saturated_imaginary)
  );

  assign result_5 = {saturated_imaginary, saturated_real};

  // C5: real-mode products, each rounded by the reciprocal's shift
  wire [39:0] scaled_0;
  wire [39:0] scaled_1;
  wire [21:0] scaled_narrow_0;
  wire [21:0] scaled_narrow_1;
  wire [21:0] scaled_narrow_2;
  wire [21:0] scaled_narrow_3;

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(40)) u_scaled_0 (
    .value  (product_0),
    .shift  (product_shift_5),
    .result (scaled_0)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(40)) u_scaled_1 (
    .value  (product_1),
    .shift  (product_shift_5),
    .result (scaled_1)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_0 (
    .value  (scaled_0),
    .shift  (6'd0),
    .result (scaled_narrow_0)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_1 (
    .value  (scaled_1),
    .shift  (6'd0),
    .result (scaled_narrow_1)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_2 (
    .value  (product_2),
    .shift  (product_shift_5),
    .result (scaled_narrow_2)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_scaled_narrow_3 (
    .value  (product_3),
    .shift  (product_shift_5),
    .result (scaled_narrow_3)
  );

  // C5: magnitudes for the maximum reductions
  wire [39:0] row_magnitude;
  wire [21:0] diagonal_offset;
  wire [39:0] diagonal_key;
  wire [5:0]  row_5;

  assign row_5 = row_of(slot_5);
  assign diagonal_offset = start_real_5 ^ {1'b1, 21'd0};
  assign diagonal_key = {13'd0, diagonal_offset, 5'd31 - row_5[4:0]};

  vt_magnitude u_magnitude (
    .value  (row_at_5),
    .result (row_magnitude)
  );

  // C5: accumulator, row sums and multipliers
  wire [3:0] destination_5;

  assign destination_5 = command_5[F_DESTINATION +: 4];

  always @(posedge clk) begin
    if (!reset_n) begin
      accumulator <= 80'd0;
    end else if (command_5[F_VALID] & (active_5 | (command_5[F_ACC +: 3] != ACC_RUNNING))) begin
      accumulator <= result_5;
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (capture_pipe[2] & (slot_2 == index)) begin
        case (capture_2)
          CAPTURE_ROW_LOW: row_sum[index][35:0] <= broadcast;
          CAPTURE_ROW_MIDDLE: row_sum[index][71:36] <= broadcast;
          CAPTURE_ROW_HIGH: row_sum[index][79:72] <= broadcast[7:0];
          default: begin
          end
        endcase
      end
      if (active_5 & (slot_5 == index) & (destination_5 == DEST_ROW)) begin
        row_sum[index] <= result_5;
      end
      if (active_5 & (slot_5 == index) & (destination_5 == DEST_ROW_SCALED)) begin
        row_sum[index] <= {scaled_1, scaled_0};
      end
      if (active_5 & ((slot_5 | 3'd1) == (index | 1)) & (destination_5 == DEST_PAIR)) begin
        if (index % 2 == 0) begin
          multiplier_next[index] <= {scaled_narrow_1, scaled_narrow_0};
        end else begin
          multiplier_next[index] <= {scaled_narrow_3, scaled_narrow_2};
        end
      end
    end
  end

  // C6: conversions of the result
  reg [79:0] result_6;
  reg [63:0] memory_data_6;
  reg [2:0]  slot_6;
  reg [3:0]  destination_6;
  reg [5:0]  shift_6;
  reg [1:0]  write_memory_6_next;
  reg [1:0]  write_data_select_6;
  reg        write_buffer_6_next;
  reg        write_half_6;
  reg [4:0]  write_column_6;
  reg [7:0]  store_address_6;
  reg        active_6;
  reg        diagonal_6;

  always @(posedge clk) begin
    if (!reset_n) begin
      active_6 <= 1'b0;
    end else begin
      active_6 <= active_5;
    end
    result_6 <= result_5;
    memory_data_6 <= memory_data_5;
    slot_6 <= slot_5;
    destination_6 <= destination_5;
    shift_6 <= command_5[F_SHIFT_R +: 6];
    write_memory_6_next <= command_5[F_WRITE +: 2];
    write_data_select_6 <= command_5[F_WRITE_DATA +: 2];
    write_buffer_6_next <= command_5[F_WRITE_BUFFER];
    write_half_6 <= command_5[F_WRITE_HALF];
    write_column_6 <= command_5[F_WRITE_COLUMN +: 5];
    store_address_6 <= command_5[F_STORE_ADDRESS +: 8];
    diagonal_6 <= diagonal_pipe[5];
  end

  wire [31:0] word_real;
  wire [31:0] word_imaginary;
  wire [21:0] operand_real;
  wire [21:0] operand_imaginary;
  wire [17:0] narrow_real;
  wire [17:0] narrow_imaginary;
  wire [15:0] store_real;
  wire [15:0] store_imaginary;

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(32)) u_word_real (
    .value  (result_6[39:0]),
    .shift  (shift_6),
    .result (word_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(32)) u_word_imaginary (
    .value  (result_6[79:40]),
    .shift  (shift_6),
    .result (word_imaginary)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_operand_real (
    .value  (result_6[39:0]),
    .shift  (shift_6),
    .result (operand_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(22)) u_operand_imaginary (
    .value  (result_6[79:40]),
    .shift  (shift_6),
    .result (operand_imaginary)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_narrow_real (
    .value  (result_6[39:0]),
    .shift  (shift_6),
    .result (narrow_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(18)) u_narrow_imaginary (
    .value  (result_6[79:40]),
    .shift  (shift_6),
    .result (narrow_imaginary)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(16)) u_store_real (
    .value  (result_6[39:0]),
    .shift  (shift_6),
    .result (store_real)
  );

  vt_round #(.IN_WIDTH(40), .OUT_WIDTH(16)) u_store_imaginary (
    .value  (result_6[79:40]),
    .shift  (shift_6),
    .result (store_imaginary)
  );

  // Deflation subtracts the rounded product from the buffer word and saturates
  wire [32:0] deflated_real;
  wire [32:0] deflated_imaginary;
  wire [31:0] deflated_real_word;
  wire [31:0] deflated_imaginary_word;

  assign deflated_real = {memory_data_6[31], memory_data_6[31:0]} - {word_real[31], word_real};
  assign deflated_imaginary = {memory_data_6[63], memory_data_6[63:32]} - {word_imaginary[31], word_imaginary};

  vt_round #(.IN_WIDTH(33), .OUT_WIDTH(32)) u_deflated_real (
    .value  (deflated_real),
    .shift  (6'd0),
    .result (deflated_real_word)
  );

  vt_round #(.IN_WIDTH(33), .OUT_WIDTH(32)) u_deflated_imaginary (
    .value  (deflated_imaginary),
    .shift  (6'd0),
    .result (deflated_imaginary_word)
  );

  // C6: registers loaded from the converted result
  reg [43:0] multiplier_at_6;

  always @* begin
    multiplier_at_6 = 44'd0;
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (slot_6 == index) begin
        multiplier_at_6 = multiplier[index];
      end
    end
  end

  always @(posedge clk) begin
    for (index = 0; index < SLOTS; index = index + 1) begin
      if (active_6 & (slot_6 == index) & (destination_6 == DEST_COLUMN)) begin
        column_next[index] <= {operand_imaginary, operand_real};
      end
      if (active_6 & (slot_6 == index) & (destination_6 == DEST_VECTOR)) begin
        vector_entry[index] <= {narrow_imaginary, narrow_real};
      end
      if (command_2[F_VALID] & command_2[F_STEP]) begin
        multiplier[index] <= multiplier_next[index];
      end else if (active_6 & (slot_6 == index) & (destination_6 == DEST_MULTIPLIER)) begin
        multiplier[index] <= {operand_imaginary, operand_real};
      end
      if (command_0[F_VALID] & command_0[F_STEP]) begin
        column_held[index] <= {step_imaginary[index], step_real[index]};
      end else if (capture_pipe[2] & (slot_2 == index) & (capture_2 == CAPTURE_HELD)) begin
        column_held[index] <= broadcast;
      end else if (active_6 & (slot_6 == index) & (destination_6 == DEST_HELD)) begin
        column_held[index] <= {narrow_imaginary, narrow_real};
      end else if (active_6 & (slot_6 == index) & (destination_6 == DEST_HELD_STORED)) begin
        column_held[index] <= {{2{store_imaginary[15]}}, store_imaginary, {2{store_real[15]}}, store_real};
      end
    end
    if (active_6 & diagonal_6 & (destination_6 == DEST_COLUMN)) begin
      diagonal <= operand_real;
    end
  end

  // Stored entries leave in pairs, the even slot waiting for the odd one
  reg [31:0] store_pair;

  always @(posedge clk) begin
    if (active_6 & ~slot_6[0]) begin
      store_pair <= {store_imaginary, store_real};
    end
  end

  // C6: memory write registers
  wire write_now_6;

  assign write_now_6 = active_6 & (write_memory_6_next != MEMORY_NONE)
                     & ((write_memory_6_next != MEMORY_VECTOR) | slot_6[0]);

  always @(posedge clk) begin
    if (!reset_n) begin
      write_valid_6 <= 1'b0;
    end else begin
      write_valid_6 <= write_now_6;
    end
    write_memory_6 <= write_memory_6_next;
    write_buffer_6 <= write_buffer_6_next;
    write_bank_6 <= (BANKS > 1) ? slot_6[2] : 1'b0;
    case (write_memory_6_next)
      MEMORY_COVARIANCE: write_address_6 <= {write_half_6, slot_6[1:0], write_column_6};
      MEMORY_WORKING: write_address_6 <= {1'b0, slot_6[1:0], write_column_6};
      default: write_address_6 <= store_address_6;
    endcase
    if (write_memory_6_next == MEMORY_VECTOR) begin
      write_data_6 <= {store_imaginary, store_real, store_pair};
    end else begin
      case (write_data_select_6)
        DATA_OPERAND: write_data_6 <= {{10{operand_imaginary[21]}}, operand_imaginary, {10{operand_real[21]}}, operand_real};
        DATA_DEFLATED: write_data_6 <= {diagonal_6 ? 32'd0 : deflated_imaginary_word, deflated_real_word};
        DATA_MULTIPLIER: write_data_6 <= {{10{multiplier_at_6[43]}}, multiplier_at_6[43:22], {10{multiplier_at_6[21]}}, multiplier_at_6[21:0]};
        default: write_data_6 <= {word_imaginary, word_real};
      endcase
    end
  end

  // Partial sum and magnitude to the hub
  always @(posedge clk) begin
    if (!reset_n) begin
      partial <= 80'd0;
      magnitude <= 40'd0;
    end else begin
      if (command_5[F_VALID] & command_5[F_EMIT]) begin
        partial <= (active_5 | (command_5[F_ACC +: 3] != ACC_RUNNING)) ? result_5 : accumulator;
      end
      if (active_5 & (destination_5 == DEST_MAXIMUM) & ((row_magnitude > magnitude) | command_5[F_MAXIMUM_CLEAR])) begin
        magnitude <= row_magnitude;
      end else if (active_5 & (destination_5 == DEST_DIAGONAL_KEY) & ((diagonal_key > magnitude) | command_5[F_MAXIMUM_CLEAR])) begin
        magnitude <= diagonal_key;
      end else if (command_5[F_VALID] & command_5[F_MAXIMUM_CLEAR]) begin
        magnitude <= 40'd0;
      end
    end
  end

  // Pivot loop events
  assign pivot_written = active_6 & diagonal_6 & (destination_6 == DEST_COLUMN);
  assign scaled_last = command_4[F_VALID] & command_4[F_REAL] & command_4[F_LAST];

  // An ingest write may never meet the lane's own access to the same buffer
  always @(posedge clk) begin
    if (reset_n & (|ingest_lost)) begin
      $error("lane %0d: ingest write lost to the lane's own buffer access", LANE);
    end
  end

endmodule
