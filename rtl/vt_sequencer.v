// Sequencer of the lanes, the hub, the scalar unit and the report tail
//
// For every subband the sequencer walks the layers: deflation, seed, matrix-vector pass, quotient
// and shift, two iterations of factorization, forward solve, diagonal scaling, back solve and
// normalization, then alignment and store. It issues one lane command a cycle and, three cycles
// later, the hub's broadcast choice for it. The factorization interleaves the element updates of
// one step with the pivot loop of the next, whose diagonal the look-ahead command updates first.
// After the last subband of a report it runs the two DFT passes for the compressor. It also keeps
// the seed-valid flags, the report flags and the performance and event counters.
module vt_sequencer #(
  parameter LANES = 8,
  parameter COMMAND_WIDTH = 41
) (
  input                          clk,
  input                          reset_n,

  // Ingest
  input                          subband_ready,
  input                          subband_buffer,
  input      [4:0]               subband_index,
  input      [4:0]               subband_count,
  input      [7:0]               subband_exponent,
  input                          subband_first,
  input                          subband_last,
  input      [1:0]               subband_layers_m1,
  input      [2:0]               subband_keep_m1,
  output reg                     subband_take,
  output reg                     buffer_release,
  output reg                     buffer_release_id,
  input                          report_abandon,
  input                          report_first_beat,
  output reg [1:0]               cov_hold,
  output reg                     report_start_allowed,

  // Hub
  output     [COMMAND_WIDTH-1:0] command,
  output     [35:0]              stage_2,
  output     [7:0]               stage_4,
  output     [17:0]              stage_5,
  output     [29:0]              stage_6,
  output     [2:0]               broadcast_select,
  output     [3:0]               gather_lane,
  output     [1:0]               sum_segment,
  output     [35:0]              sequencer_value,
  input      [47:0]              sum,
  input      [4:0]               maximum_row,

  // Scalar unit
  output                         pivot_valid,
  input                          reciprocal_valid,
  input                          reciprocal_positive,
  output reg [3:0]               operation,
  output reg                     operation_start,
  input                          operation_done,
  input                          layer_empty,
  output reg [7:0]               block_exponent,
  input      [21:0]              mu_operand,
  input      [21:0]              sigma_operand,
  input      [21:0]              lambda_operand,
  input      [5:0]               renormalize_shift,
  input      [17:0]              norm_mantissa,
  input      [5:0]               norm_shift,
  input                          strength_valid,
  input      [9:0]               strength,

  // Aligner
  output                         align_request,
  input                          align_valid,
  input                          align_weak,

  // Compressor
  output reg                     report_begin,
  output reg [4:0]               report_count_n3,
  output reg [2:0]               report_keep_m1,
  output reg [1:0]               report_layers_m1,
  output reg [11:0]              report_flags,
  output reg [31:0]              report_strength,
  input      [3:0]               kept_count,
  input                          bins_ready,
  input      [159:0]             kept_bins,
  input                          report_written,
  output                         twiddle_request,
  output     [4:0]               twiddle_index,
  output                         coefficient_valid,

  // Report output
  input                          report_sent,

  // Counters
  output reg [31:0]              report_count,
  output reg [31:0]              subband_cycles,
  output reg [31:0]              report_cycles,
  output reg [31:0]              crossing_count,
  output reg [31:0]              weak_reference_count,
  output reg [31:0]              cold_seed_count,
  output reg                     report_done
);

  localparam SLOTS = (32 + LANES - 1) / LANES;
  localparam [3:0] LAST_SLOT = 4'(SLOTS - 1);

  // Order of the factorization prologue's slots
  localparam [3:0] PROLOGUE_FIRST = (SLOTS > 6) ? 4'd1 : 4'd0;
  localparam [3:0] PROLOGUE_LAST = (SLOTS > 6) ? 4'd0 : LAST_SLOT;

  // Stores run over an even number of slots, since the odd slot's command writes the pair
  localparam [3:0] STORE_LAST_SLOT = 4'((SLOTS + 1) / 2 * 2 - 1);

  localparam CONDITION_ALL = 2'd0;
  localparam CONDITION_AT_OR_BELOW = 2'd1;
  localparam CONDITION_BELOW = 2'd2;
  localparam CONDITION_EQUAL = 2'd3;

  localparam MEMORY_NONE = 2'd0;
  localparam MEMORY_COVARIANCE = 2'd1;
  localparam MEMORY_WORKING = 2'd2;
  localparam MEMORY_VECTOR = 2'd3;

  localparam DATA_WORD = 2'd0;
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
  localparam A_BROADCAST = 3'd7;

  localparam B_BROADCAST = 3'd0;
  localparam B_VECTOR = 3'd1;
  localparam B_HELD = 3'd2;
  localparam B_RECIPROCAL = 3'd3;
  localparam B_ROW = 3'd4;
  localparam B_FORWARD = 3'd5;

  localparam ACC_ZERO = 3'd0;
  localparam ACC_RUNNING = 3'd1;
  localparam ACC_ROW = 3'd2;
  localparam ACC_MEMORY = 3'd3;
  localparam ACC_OWNER_ROW = 3'd4;
  localparam ACC_BUFFER = 3'd5;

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

  localparam GATHER_NONE = 3'd0;
  localparam GATHER_ROW = 3'd1;
  localparam GATHER_HELD = 3'd2;
  localparam GATHER_VECTOR = 3'd3;
  localparam GATHER_DIAGONAL = 3'd4;

  localparam CAPTURE_NONE = 3'd0;
  localparam CAPTURE_SIGMA = 3'd1;
  localparam CAPTURE_RECIPROCAL = 3'd2;
  localparam CAPTURE_HELD = 3'd3;
  localparam CAPTURE_ROW_LOW = 3'd4;
  localparam CAPTURE_ROW_MIDDLE = 3'd5;
  localparam CAPTURE_ROW_HIGH = 3'd6;

  // Hub broadcast sources
  localparam SELECT_HOLD = 3'd0;
  localparam SELECT_GATHER = 3'd1;
  localparam SELECT_SCALAR = 3'd2;
  localparam SELECT_ALIGNER = 3'd3;
  localparam SELECT_TWIDDLE = 3'd4;
  localparam SELECT_SUM = 3'd5;
  localparam SELECT_SEQUENCER = 3'd6;
  localparam SELECT_SUM_SEGMENT = 3'd7;

  // Scalar operations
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

  // What a maximum and normalization serve
  localparam PURPOSE_COLD = 3'd0;
  localparam PURPOSE_RESIDUAL = 3'd1;
  localparam PURPOSE_FORWARD = 3'd2;
  localparam PURPOSE_SCALED = 3'd3;
  localparam PURPOSE_BACK = 3'd4;

  // Cycles from a command to its sum or maximum at the scalar unit, less one for the start register
  localparam REDUCE_WAIT = 5'd9;

  // Buffer words become matrix operands 14 bits down, and deflation rounds its product 2 bits down
  localparam [5:0] OPERAND_SHIFT = 6'd14;
  localparam [5:0] DEFLATION_SHIFT = 6'd2;

  // Stored norm below which a vector does not seed
  localparam [47:0] STORED_NORM_MIN = 48'd268435456;

  // Rows and their owners
  function [3:0] lane_of;
    input [5:0] row;
    integer block;
    integer position;
    integer lane;
    begin
      block = {26'd0, row} / LANES;
      position = {26'd0, row} % LANES;
      lane = (block % 2 == 0) ? position : LANES - 1 - position;
      lane_of = lane[3:0];
    end
  endfunction

  function [2:0] slot_of;
    input [5:0] row;
    integer block;
    begin
      block = {26'd0, row} / LANES;
      slot_of = block[2:0];
    end
  endfunction

  // States
  localparam S_IDLE = 6'd0;
  localparam S_TRACE = 6'd1;
  localparam S_LAYER = 6'd2;
  localparam S_DEFLATE_LOAD = 6'd3;
  localparam S_DEFLATE_SCALE = 6'd4;
  localparam S_DEFLATE = 6'd5;
  localparam S_LAYER_CHECK = 6'd6;
  localparam S_EMPTY_STORE = 6'd7;
  localparam S_SEED_LOAD = 6'd8;
  localparam S_COLD_KEY = 6'd9;
  localparam S_COLD_COLUMN = 6'd10;
  localparam S_MATVEC = 6'd11;
  localparam S_MU = 6'd12;
  localparam S_RESIDUAL = 6'd13;
  localparam S_MAXIMUM = 6'd14;
  localparam S_NORM = 6'd15;
  localparam S_SCALE = 6'd16;
  localparam S_AGREE = 6'd17;
  localparam S_COPY = 6'd18;
  localparam S_SIGMA = 6'd19;
  localparam S_PROLOGUE = 6'd20;
  localparam S_FACTOR = 6'd21;
  localparam S_FORWARD_INIT = 6'd22;
  localparam S_FORWARD = 6'd23;
  localparam S_DIAGONAL = 6'd24;
  localparam S_BACK_INIT = 6'd25;
  localparam S_BACK = 6'd26;
  localparam S_ALIGN = 6'd27;
  localparam S_ALIGN_WAIT = 6'd28;
  localparam S_STORE = 6'd29;
  localparam S_CHECK = 6'd30;
  localparam S_CHECK_WAIT = 6'd31;
  localparam S_LAMBDA = 6'd32;
  localparam S_SUBBAND_END = 6'd33;
  localparam S_DFT = 6'd34;
  localparam S_BINS_WAIT = 6'd35;
  localparam S_WRITTEN_WAIT = 6'd36;
  localparam S_WAIT = 6'd37;
  localparam S_OP_START = 6'd38;
  localparam S_OP_WAIT = 6'd39;
  localparam S_COLD_WAIT = 6'd40;
  localparam S_ITERATION_END = 6'd41;

  reg [5:0] state;
  reg       core_report_open;
  reg [5:0] wait_next;
  reg [4:0] wait_count;
  reg [3:0] pending_operation;
  reg [5:0] operation_next;
  reg [2:0] purpose;

  // Command fields of the next cycle
  reg        c_valid;
  reg [2:0]  c_slot;
  reg [2:0]  c_other;
  reg [4:0]  c_element;
  reg [1:0]  c_condition;
  reg [1:0]  c_read;
  reg        c_read_buffer;
  reg        c_read_half;
  reg [4:0]  c_column;
  reg [7:0]  c_store_address;
  reg [1:0]  c_write;
  reg        c_write_buffer;
  reg        c_write_half;
  reg [4:0]  c_write_column;
  reg [1:0]  c_write_data;
  reg [2:0]  c_a;
  reg [2:0]  c_b;
  reg        c_conjugate_a;
  reg        c_conjugate_b;
  reg        c_negate;
  reg [2:0]  c_acc;
  reg [3:0]  c_destination;
  reg [5:0]  c_shift_a;
  reg [5:0]  c_shift_r;
  reg [2:0]  c_gather;
  reg        c_real;
  reg        c_step;
  reg        c_emit;
  reg        c_last;
  reg        c_sigma;
  reg [2:0]  c_capture;
  reg        c_capture_next;
  reg        c_maximum_clear;
  reg        c_diagonal_read;

  // The lanes take each part of a command in the stage that uses it: the C0 part with the command,
  // the others two, four, five and six cycles later, so that no lane carries them down its pipeline.
  assign command = {c_diagonal_read, c_acc, c_capture_next, c_step, c_real, c_gather, c_store_address,
                    c_column, c_read_half, c_read_buffer, c_read, c_condition, c_element, c_other,
                    c_slot, c_valid};

  wire       late_read = (c_acc == ACC_MEMORY) | (c_acc == ACC_BUFFER);
  wire [7:0] write_address = (c_write == MEMORY_COVARIANCE) ? {c_write_half, c_slot[1:0], c_write_column}
                           : (c_write == MEMORY_WORKING) ? {1'b0, c_slot[1:0], c_write_column}
                           : c_store_address;

  wire [35:0] stage_2_now = {c_shift_r, c_capture, c_step, c_sigma, c_real, c_shift_a, c_b, c_a,
                             c_read_buffer, late_read, c_read, c_read_half, c_other, c_slot, c_valid};
  // A start from the owner's row reads the owner's slot at C4
  wire [7:0]  stage_4_now = {c_shift_a == 6'd14, c_sigma, c_acc, (c_acc == ACC_OWNER_ROW) ? c_other : c_slot};
  wire [17:0] stage_5_now = {c_last, c_real, c_maximum_clear, c_emit, c_conjugate_b, c_conjugate_a,
                             c_negate, c_destination, c_acc, c_slot, c_valid};
  wire [29:0] stage_6_now = {c_write_data, write_address, c_write_buffer, c_write, c_shift_r,
                             c_destination, c_acc, c_slot, c_valid};

  reg [35:0] stage_2_delay [1:2];
  reg [7:0]  stage_4_delay [1:4];
  reg [17:0] stage_5_delay [1:5];
  reg [29:0] stage_6_delay [1:6];
  integer    stage;

  // Only the valid bits of the delay lines are reset; the other fields matter only with them.
  always @(posedge clk) begin
    stage_2_delay[1] <= stage_2_now;
    stage_2_delay[2] <= stage_2_delay[1];
    stage_4_delay[1] <= stage_4_now;
    stage_5_delay[1] <= stage_5_now;
    stage_6_delay[1] <= stage_6_now;
    for (stage = 2; stage <= 4; stage = stage + 1) begin
      stage_4_delay[stage] <= stage_4_delay[stage-1];
    end
    for (stage = 2; stage <= 5; stage = stage + 1) begin
      stage_5_delay[stage] <= stage_5_delay[stage-1];
    end
    for (stage = 2; stage <= 6; stage = stage + 1) begin
      stage_6_delay[stage] <= stage_6_delay[stage-1];
    end
    if (!reset_n) begin
      for (stage = 1; stage <= 2; stage = stage + 1) begin
        stage_2_delay[stage][0] <= 1'b0;
      end
      for (stage = 1; stage <= 5; stage = stage + 1) begin
        stage_5_delay[stage][0] <= 1'b0;
      end
      for (stage = 1; stage <= 6; stage = stage + 1) begin
        stage_6_delay[stage][0] <= 1'b0;
      end
    end
  end

  assign stage_2 = stage_2_delay[2];
  assign stage_4 = stage_4_delay[4];
  assign stage_5 = stage_5_delay[5];
  assign stage_6 = stage_6_delay[6];

  // Hub fields and side effects, issued with a command and acted on three or four cycles later
  reg [2:0]  h_select [0:3];
  reg [3:0]  h_lane [0:3];
  reg [1:0]  h_segment [0:3];
  reg [35:0] h_value [0:3];
  reg [4:0]  h_pivot;
  reg [4:0]  h_align;
  reg [4:0]  h_coefficient;
  reg [1:0]  h_twiddle;
  reg [4:0]  h_twiddle_index [0:1];

  assign broadcast_select = h_select[3];
  assign gather_lane = h_lane[3];
  assign sum_segment = h_segment[3];
  assign sequencer_value = h_value[3];
  assign pivot_valid = h_pivot[4];
  assign align_request = h_align[4];
  assign coefficient_valid = h_coefficient[4];
  assign twiddle_request = h_twiddle[1];
  assign twiddle_index = h_twiddle_index[1];

  // Subband and layer context
  reg        buffer;
  reg [4:0]  index;
  reg [4:0]  count;
  reg        last;
  reg [1:0]  layers_m1;
  reg [2:0]  keep_m1;
  reg [1:0]  layer;
  reg        iteration;
  reg        matrix_buffer;
  reg        matrix_half;
  reg        previous_empty;
  reg [5:0]  shift_w;
  reg [4:0]  cold_column;
  reg        copy_pass;

  // Seed flags, report flags and strengths
  reg [3:0]  copy_valid;
  reg [3:0]  running_valid;
  reg [3:0]  crossing_flags;
  reg [3:0]  weak_flags;
  reg [3:0]  cold_flags;
  reg [3:0]  strength_seen;
  reg [9:0]  strength_best [0:3];
  reg        layer_crossed;
  reg        second_crossed;

  // Loop counters
  reg [3:0]  slot;
  reg [5:0]  element;
  reg [1:0]  phase;
  reg [4:0]  period;

  // Factorization: element stream of step k and the pivot loop of pivot k + 1
  reg [5:0]  step;
  reg        stream_open;
  reg [2:0]  pivot_state;
  reg [5:0]  pivot_row;
  reg [4:0]  pivot_timer;
  reg [2:0]  pivot_pair;

  localparam PIVOT_IDLE = 3'd0;
  localparam PIVOT_GATHER = 3'd1;
  localparam PIVOT_SCALE = 3'd2;
  localparam PIVOT_SETTLE = 3'd3;
  localparam PIVOT_READY = 3'd4;

  // DFT passes
  reg        dft_second;
  reg [1:0]  dft_layer;
  reg [4:0]  dft_round;
  reg [7:0]  dft_command;
  reg        dft_flush;
  reg [3:0]  dft_slot;
  reg [4:0]  dft_subband;
  reg [4:0]  dft_twiddle;
  reg        written_seen;

  // Stamps for the report time, and the subband time
  reg [31:0] now;
  reg [31:0] stamp_pending;
  reg [31:0] stamp_report;
  // A stalled report link can hold three finished reports: one sending, one in the other buffer
  // and one waiting in its DFT tail, so three stamps are kept.
  reg [31:0] stamp_sending [0:2];
  reg [1:0]  sending_write;
  reg [1:0]  sending_read;
  reg [31:0] subband_start;

  // Rounds of the DFT: the MAC commands fill the end of a round, and gathers of the previous
  // round's coefficients start eight commands in, once its last results have reached the lanes.
  wire [7:0] dft_macs = {3'd0, count} * SLOTS[7:0];
  wire [7:0] dft_length = (dft_macs > 8'd40) ? dft_macs : 8'd40;
  wire [7:0] dft_port = dft_command - 8'd8;
  wire [7:0] dft_first_mac = dft_length - dft_macs;
  wire [3:0] keep_now = kept_count;

  // Factorization stream of step k: element j, slot s
  wire [5:0] first_element = step + 6'd1;
  wire       lookahead = (element == first_element);
  wire [2:0] element_first_slot = slot_of(element);

  // DFT position inside a round: subband n and slot s of the MAC commands
  // The twiddle index (b n) mod N3 steps by b from one subband to the next
  wire [4:0] dft_bin_now = dft_second ? kept_bins[5*(8*dft_layer + dft_round) +: 5] : dft_round;
  wire [5:0] dft_twiddle_sum = {1'b0, dft_twiddle} + {1'b0, dft_bin_now};
  wire [5:0] dft_twiddle_wrapped = dft_twiddle_sum - {1'b0, count};
  wire [4:0] dft_twiddle_next = dft_twiddle_wrapped[5] ? dft_twiddle_sum[4:0] : dft_twiddle_wrapped[4:0];


  // Back solve: period of one element
  localparam [4:0] BACK_PERIOD = 5'((SLOTS + 3 > 7) ? SLOTS + 3 : 7);

  integer position;

  // Vector store writes in flight
  // A store write reaches the lane's single-port macro seven cycles after its command, where a
  // read issued meanwhile would meet it, so a state that reads the store starts only once the
  // last write has left the pipeline.
  reg  [3:0] store_write_tail;
  wire       store_write_now = (c_write == MEMORY_VECTOR);
  wire       store_busy = store_write_now | (store_write_tail != 4'd0);

  always @(posedge clk) begin
    if (!reset_n) begin
      store_write_tail <= 4'd0;
    end else if (store_write_now) begin
      store_write_tail <= 4'd7;
    end else if (store_write_tail != 4'd0) begin
      store_write_tail <= store_write_tail - 4'd1;
    end
  end

  // Covariance hold: raised in every state whose commands touch the buffer ingest fills (the
  // factorization only in its first step), and kept for the eight cycles that such a command needs
  // to reach the macro.
  reg  [3:0] hold_tail;
  wire       hold_now = (state == S_DEFLATE) | (state == S_COLD_KEY) | (state == S_COLD_COLUMN)
                      | (state == S_MATVEC) | (state == S_PROLOGUE)
                      | ((state == S_FACTOR) & (step[5] | (step == 6'd0)));

  always @(posedge clk) begin
    if (!reset_n) begin
      now <= 32'd0;
    end else begin
      now <= now + 32'd1;
    end
  end

  always @(posedge clk) begin
    // Default: no command
    c_valid <= 1'b0;
    c_slot <= 3'd0;
    c_other <= 3'd0;
    c_element <= 5'd0;
    c_condition <= CONDITION_ALL;
    c_read <= MEMORY_NONE;
    c_read_buffer <= 1'b0;
    c_read_half <= 1'b0;
    c_column <= 5'd0;
    c_store_address <= 8'd0;
    c_write <= MEMORY_NONE;
    c_write_buffer <= 1'b0;
    c_write_half <= 1'b0;
    c_write_column <= 5'd0;
    c_write_data <= DATA_WORD;
    c_a <= A_BROADCAST;
    c_b <= B_BROADCAST;
    c_conjugate_a <= 1'b0;
    c_conjugate_b <= 1'b0;
    c_negate <= 1'b0;
    c_acc <= ACC_ZERO;
    c_destination <= DEST_NONE;
    c_shift_a <= 6'd0;
    c_shift_r <= 6'd0;
    c_gather <= GATHER_NONE;
    c_real <= 1'b0;
    c_step <= 1'b0;
    c_emit <= 1'b0;
    c_last <= 1'b0;
    c_sigma <= 1'b0;
    c_capture <= CAPTURE_NONE;
    c_capture_next <= 1'b0;
    c_maximum_clear <= 1'b0;
    c_diagonal_read <= 1'b0;

    h_select[0] <= SELECT_HOLD;
    h_lane[0] <= 4'd0;
    h_segment[0] <= 2'd0;
    h_value[0] <= 36'd0;
    h_pivot[0] <= 1'b0;
    h_align[0] <= 1'b0;
    h_coefficient[0] <= 1'b0;
    h_twiddle[0] <= 1'b0;
    h_twiddle_index[0] <= 5'd0;
    for (position = 1; position < 4; position = position + 1) begin
      h_select[position] <= h_select[position-1];
      h_lane[position] <= h_lane[position-1];
      h_segment[position] <= h_segment[position-1];
      h_value[position] <= h_value[position-1];
    end
    h_pivot[4:1] <= h_pivot[3:0];
    h_align[4:1] <= h_align[3:0];
    h_coefficient[4:1] <= h_coefficient[3:0];
    h_twiddle[1] <= h_twiddle[0];
    h_twiddle_index[1] <= h_twiddle_index[0];

    subband_take <= 1'b0;
    buffer_release <= 1'b0;
    operation_start <= 1'b0;
    report_begin <= 1'b0;
    report_done <= 1'b0;

    if (!reset_n) begin
      state <= S_IDLE;
      cov_hold <= 2'b00;
      report_start_allowed <= 1'b0;
      copy_valid <= 4'd0;
      running_valid <= 4'd0;
      crossing_flags <= 4'd0;
      weak_flags <= 4'd0;
      cold_flags <= 4'd0;
      strength_seen <= 4'd0;
      core_report_open <= 1'b0;
      report_count <= 32'd0;
      subband_cycles <= 32'd0;
      report_cycles <= 32'd0;
      crossing_count <= 32'd0;
      weak_reference_count <= 32'd0;
      cold_seed_count <= 32'd0;
      stamp_pending <= 32'd0;
      sending_write <= 2'd0;
      sending_read <= 2'd0;
      written_seen <= 1'b0;
      pivot_state <= PIVOT_IDLE;
      operation <= OP_TRACE;
      h_pivot <= 5'd0;
      h_align <= 5'd0;
      h_coefficient <= 5'd0;
      hold_tail <= 4'd0;
      h_twiddle <= 2'd0;
      report_flags <= 12'd0;
      report_strength <= 32'd0;
      report_count_n3 <= 5'd0;
      report_keep_m1 <= 3'd0;
      report_layers_m1 <= 2'd0;
    end else begin
      // Report time stamps
      if (report_first_beat) begin
        stamp_pending <= now;
      end
      if (report_sent) begin
        report_cycles <= now - stamp_sending[sending_read];
        sending_read <= (sending_read == 2'd2) ? 2'd0 : sending_read + 2'd1;
        report_count <= report_count + 32'd1;
        report_done <= 1'b1;
      end
      if (report_abandon) begin
        core_report_open <= 1'b0;
      end

      // The compressor may finish packing before the last gather round has been issued
      if (report_begin) begin
        written_seen <= 1'b0;
      end else if (report_written) begin
        written_seen <= 1'b1;
      end

      // Positive pivots of the current layer
      if (reciprocal_valid & reciprocal_positive) begin
        crossing_count <= crossing_count + 32'd1;
        layer_crossed <= 1'b1;
        if (iteration) begin
          second_crossed <= 1'b1;
        end
      end


      // The pivot loop's timer runs in every state, so a pivot started by the prologue keeps time
      if (pivot_timer != 5'd0) begin
        pivot_timer <= pivot_timer - 5'd1;
      end

      case (state)
        S_IDLE: begin
          if (subband_ready) begin
            subband_take <= 1'b1;
            buffer <= subband_buffer;
            index <= subband_index;
            count <= subband_count;
            block_exponent <= subband_exponent;
            last <= subband_last;
            if (subband_first) begin
              layers_m1 <= subband_layers_m1;
              keep_m1 <= subband_keep_m1;
              crossing_flags <= 4'd0;
              weak_flags <= 4'd0;
              cold_flags <= 4'd0;
              strength_seen <= 4'd0;
              stamp_report <= stamp_pending;
              core_report_open <= 1'b1;
            end
            matrix_buffer <= subband_buffer;
            matrix_half <= 1'b0;
            previous_empty <= 1'b0;
            layer <= 2'd0;
            slot <= 4'd0;
            state <= S_TRACE;
          end
        end

        // Trace of the input: every diagonal word exactly, as its mantissa times 2^14
        S_TRACE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_read <= MEMORY_COVARIANCE;
          c_read_buffer <= buffer;
          c_diagonal_read <= 1'b1;
          c_a <= A_MEMORY;
          c_shift_a <= OPERAND_SHIFT;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd16384;
          c_acc <= (slot == 4'd0) ? ACC_ZERO : ACC_RUNNING;
          c_emit <= (slot == LAST_SLOT);
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            pending_operation <= OP_TRACE;
            operation_next <= S_LAYER;
            wait_count <= REDUCE_WAIT;
            wait_next <= S_OP_START;
            state <= S_WAIT;
            subband_start <= now;
          end
        end

        S_LAYER: begin
          slot <= 4'd0;
          element <= 6'd0;
          layer_crossed <= 1'b0;
          second_crossed <= 1'b0;
          if ((layer != 2'd0) & ~previous_empty) begin
            state <= S_DEFLATE_LOAD;
          end else begin
            state <= S_LAYER_CHECK;
          end
        end

        // Deflation: the previous layer's stored vector, g = lambda v, then every row entry
        S_DEFLATE_LOAD: if (~store_busy) begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_read <= MEMORY_VECTOR;
          c_store_address <= {index, 3'd0} + {5'd0, layer - 2'd1, 1'b0} + {7'd0, slot[1]};
          c_a <= A_STORED;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd2;
          c_destination <= DEST_VECTOR;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            wait_count <= 5'd3;
            wait_next <= S_DEFLATE_SCALE;
            state <= S_WAIT;
          end
        end

        S_DEFLATE_SCALE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= {{14{lambda_operand[21]}}, lambda_operand};
          c_b <= B_VECTOR;
          c_destination <= DEST_MULTIPLIER;
          c_shift_r <= 6'd16;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            element <= 6'd0;
            wait_count <= 5'd3;
            wait_next <= S_DEFLATE;
            state <= S_WAIT;
          end
        end

        S_DEFLATE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_other <= slot_of(element);
          c_gather <= GATHER_VECTOR;
          h_select[0] <= SELECT_GATHER;
          h_lane[0] <= lane_of(element);
          c_read <= MEMORY_COVARIANCE;
          c_read_buffer <= matrix_buffer;
          c_read_half <= matrix_half;
          c_column <= element[4:0];
          c_a <= A_MULTIPLIER;
          c_b <= B_BROADCAST;
          c_conjugate_b <= 1'b1;
          c_negate <= 1'b1;
          c_acc <= ACC_BUFFER;
          c_write <= MEMORY_COVARIANCE;
          c_write_buffer <= ~matrix_buffer;
          c_write_half <= 1'b1;
          c_write_column <= element[4:0];
          c_write_data <= DATA_WORD;
          c_shift_r <= DEFLATION_SHIFT;
                    slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            element <= element + 6'd1;
            if (element == 6'd31) begin
              matrix_buffer <= ~matrix_buffer;
              matrix_half <= 1'b1;
              wait_count <= 5'd9;
              wait_next <= S_LAYER_CHECK;
              state <= S_WAIT;
            end
          end
        end

        S_LAYER_CHECK: begin
          slot <= 4'd0;
          element <= 6'd0;
          if (layer_empty) begin
            copy_pass <= 1'b0;
            state <= S_EMPTY_STORE;
          end else begin
            if ((index == 5'd0) ? copy_valid[layer] : running_valid[layer]) begin
              state <= S_SEED_LOAD;
            end else begin
              cold_seed_count <= cold_seed_count + 32'd1;
              cold_flags[layer] <= 1'b1;
              state <= S_COLD_KEY;
            end
          end
        end

        // An empty layer stores a zero vector that seeds nothing
        S_EMPTY_STORE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_BROADCAST;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd0;
          c_destination <= DEST_HELD_STORED;
          c_shift_r <= 6'd17;
          c_write <= MEMORY_VECTOR;
          c_store_address <= copy_pass ? (8'd152 + {5'd0, layer, 1'b0} + {7'd0, slot[1]})
                                       : ({index, 3'd0} + {5'd0, layer, 1'b0} + {7'd0, slot[1]});
          slot <= slot + 4'd1;
          if (slot == STORE_LAST_SLOT) begin
            slot <= 4'd0;
            if ((index == 5'd0) & ~copy_pass) begin
              copy_pass <= 1'b1;
            end else begin
              running_valid[layer] <= 1'b0;
              if (index == 5'd0) begin
                copy_valid[layer] <= 1'b0;
              end
              previous_empty <= 1'b1;
              pending_operation <= OP_EMPTY_LAMBDA;
              operation_next <= S_LAMBDA;
              state <= S_OP_START;
            end
          end
        end

        // Warm seed: the stored entry times two
        S_SEED_LOAD: if (~store_busy) begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_read <= MEMORY_VECTOR;
          c_store_address <= (index == 5'd0) ? (8'd152 + {5'd0, layer, 1'b0} + {7'd0, slot[1]})
                                             : ({index - 5'd1, 3'd0} + {5'd0, layer, 1'b0} + {7'd0, slot[1]});
          c_a <= A_STORED;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd2;
          c_destination <= DEST_VECTOR;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            element <= 6'd0;
            wait_count <= 5'd6;
            wait_next <= S_MATVEC;
            state <= S_WAIT;
          end
        end

        // Cold seed: the largest diagonal, lowest row on a tie, then its column
        S_COLD_KEY: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_read <= MEMORY_COVARIANCE;
          c_read_buffer <= matrix_buffer;
          c_read_half <= matrix_half;
          c_diagonal_read <= 1'b1;
          c_shift_a <= OPERAND_SHIFT;
          c_acc <= ACC_MEMORY;
          c_destination <= DEST_DIAGONAL_KEY;
          c_maximum_clear <= (slot == 4'd0);
                    slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            wait_count <= REDUCE_WAIT + 5'd1;
            wait_next <= S_COLD_WAIT;
            state <= S_WAIT;
          end
        end

        S_COLD_WAIT: begin
          cold_column <= 5'd31 - maximum_row;
          state <= S_COLD_COLUMN;
        end

        S_COLD_COLUMN: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_read <= MEMORY_COVARIANCE;
          c_read_buffer <= matrix_buffer;
          c_read_half <= matrix_half;
          c_column <= cold_column;
          c_a <= A_MEMORY;
          c_shift_a <= OPERAND_SHIFT;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd1;
          c_destination <= DEST_ROW;
                    slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            purpose <= PURPOSE_COLD;
            wait_count <= 5'd1;
            wait_next <= S_MAXIMUM;
            state <= S_WAIT;
          end
        end

        // y = R v, with v broadcast one element at a time
        S_MATVEC: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_other <= slot_of(element);
          c_gather <= GATHER_VECTOR;
          h_select[0] <= SELECT_GATHER;
          h_lane[0] <= lane_of(element);
          c_read <= MEMORY_COVARIANCE;
          c_read_buffer <= matrix_buffer;
          c_read_half <= matrix_half;
          c_column <= element[4:0];
          c_a <= A_MEMORY;
          c_shift_a <= OPERAND_SHIFT;
          c_b <= B_BROADCAST;
          c_acc <= (element == 6'd0) ? ACC_ZERO : ACC_ROW;
          c_destination <= DEST_ROW;
                    slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            element <= element + 6'd1;
            if (element == 6'd31) begin
              wait_count <= 5'd1;
              wait_next <= S_MU;
              state <= S_WAIT;
            end
          end
        end

        // mu = Re(v^H yq)
        S_MU: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_ROW;
          c_shift_a <= 6'd15;
          c_b <= B_VECTOR;
          c_conjugate_b <= 1'b1;
          c_acc <= (slot == 4'd0) ? ACC_ZERO : ACC_RUNNING;
          c_emit <= (slot == LAST_SLOT);
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            phase <= 2'd0;
            pending_operation <= OP_MU;
            operation_next <= S_RESIDUAL;
            wait_count <= REDUCE_WAIT;
            wait_next <= S_OP_START;
            state <= S_WAIT;
          end
        end

        // Residual (yq << 16) - mo v, two commands a slot
        S_RESIDUAL: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          if (phase == 2'd0) begin
            c_a <= A_ROW;
            c_shift_a <= 6'd15;
            c_b <= B_BROADCAST;
            h_select[0] <= SELECT_SEQUENCER;
            h_value[0] <= 36'd65536;
            c_acc <= ACC_ZERO;
            phase <= 2'd1;
          end else begin
            c_a <= A_BROADCAST;
            h_select[0] <= SELECT_SEQUENCER;
            h_value[0] <= {{14{mu_operand[21]}}, mu_operand};
            c_b <= B_VECTOR;
            c_acc <= ACC_RUNNING;
            c_negate <= 1'b1;
            c_destination <= DEST_ROW;
            phase <= 2'd0;
            slot <= slot + 4'd1;
            if (slot == LAST_SLOT) begin
              slot <= 4'd0;
              purpose <= PURPOSE_RESIDUAL;
              wait_count <= 5'd1;
              wait_next <= S_MAXIMUM;
              state <= S_WAIT;
            end
          end
        end

        // Largest component of the row sums, then the scalar's shift for it
        S_MAXIMUM: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_acc <= ACC_ROW;
          c_destination <= DEST_MAXIMUM;
          c_maximum_clear <= (slot == 4'd0);
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            case (purpose)
              PURPOSE_FORWARD: begin
                pending_operation <= OP_SHIFT_Z;
                operation_next <= S_DIAGONAL;
              end
              PURPOSE_SCALED: begin
                pending_operation <= OP_SHIFT_U;
                operation_next <= S_BACK_INIT;
              end
              default: begin
                pending_operation <= OP_SHIFT_W;
                operation_next <= S_NORM;
              end
            endcase
            wait_count <= REDUCE_WAIT + 5'd1;
            wait_next <= S_OP_START;
            state <= S_WAIT;
          end
        end

        // Squared norm of the renormalized mantissas
        S_NORM: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_ROW;
          c_b <= B_ROW;
          c_shift_a <= renormalize_shift;
          c_conjugate_b <= 1'b1;
          c_acc <= (slot == 4'd0) ? ACC_ZERO : ACC_RUNNING;
          c_emit <= (slot == LAST_SLOT);
          shift_w <= renormalize_shift;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            if (purpose == PURPOSE_RESIDUAL) begin
              pending_operation <= OP_RHO;
              operation_next <= S_SIGMA;
            end else begin
              pending_operation <= OP_NORM;
              operation_next <= S_SCALE;
            end
            wait_count <= REDUCE_WAIT;
            wait_next <= S_OP_START;
            state <= S_WAIT;
          end
        end

        // Unit vector: mantissa times the inverse square root
        S_SCALE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_ROW;
          c_shift_a <= shift_w;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= {18'd0, norm_mantissa};
          c_shift_r <= norm_shift;
          c_destination <= (purpose == PURPOSE_COLD) ? DEST_VECTOR : DEST_COLUMN;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            element <= 6'd0;
            wait_count <= 5'd6;
            wait_next <= (purpose == PURPOSE_COLD) ? S_MATVEC : S_AGREE;
            state <= S_WAIT;
          end
        end

        // Agreement Re(vn^H v) for the quotient update
        S_AGREE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_COLUMN;
          c_b <= B_VECTOR;
          c_conjugate_b <= 1'b1;
          c_acc <= (slot == 4'd0) ? ACC_ZERO : ACC_RUNNING;
          c_emit <= (slot == LAST_SLOT);
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            pending_operation <= OP_UPDATE;
            operation_next <= S_COPY;
            wait_count <= REDUCE_WAIT;
            wait_next <= S_OP_START;
            state <= S_WAIT;
          end
        end

        S_COPY: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_COLUMN;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd1;
          c_destination <= DEST_VECTOR;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            wait_count <= 5'd5;
            wait_next <= S_ITERATION_END;
            state <= S_WAIT;
          end
        end

        S_ITERATION_END: begin
          if (iteration == 1'b0) begin
            iteration <= 1'b1;
            pending_operation <= OP_SIGMA;
            operation_next <= S_PROLOGUE;
            state <= S_OP_START;
          end else begin
            state <= S_ALIGN;
          end
        end

        S_SIGMA: begin
          iteration <= 1'b0;
          pending_operation <= OP_SIGMA;
          operation_next <= S_PROLOGUE;
          state <= S_OP_START;
        end

        // Factorization prologue: sigma to the lanes, then column 0 of the shifted matrix
        S_PROLOGUE: begin
          c_valid <= 1'b1;
                    if (phase == 2'd0) begin
            c_capture <= CAPTURE_SIGMA;
            h_select[0] <= SELECT_SEQUENCER;
            h_value[0] <= {14'd0, sigma_operand};
            phase <= 2'd1;
            slot <= PROLOGUE_FIRST;
          end else begin
            c_slot <= slot[2:0];
            c_read <= MEMORY_COVARIANCE;
            c_read_buffer <= matrix_buffer;
            c_read_half <= matrix_half;
            c_column <= 5'd0;
            c_shift_a <= OPERAND_SHIFT;
            c_sigma <= 1'b1;
            c_a <= A_BROADCAST;
            c_b <= B_BROADCAST;
            h_select[0] <= SELECT_SEQUENCER;
            h_value[0] <= 36'd0;
            c_acc <= ACC_MEMORY;
            c_destination <= DEST_COLUMN;
            c_shift_r <= 6'd12;
            // Slot 0 holds row 0, whose diagonal is pivot 0 and starts the loop. With more than six
            // slots it goes last, so that the pivot's gather does not wait for the prologue.
            slot <= (slot == LAST_SLOT) ? 4'd0 : slot + 4'd1;
            if (slot == 4'd0) begin
              pivot_state <= PIVOT_GATHER;
              pivot_row <= 6'd0;
              pivot_timer <= 5'd5;
            end
            if (slot == PROLOGUE_LAST) begin
              phase <= 2'd0;
              step <= 6'b111111;
              stream_open <= 1'b0;
              state <= S_FACTOR;
            end
          end
        end

        S_FACTOR: begin
          if (step[5] | (step == 6'd0)) begin
                      end
          if ((pivot_state == PIVOT_GATHER) & (pivot_timer == 5'd0)) begin
            // Pivot diagonal to the scalar unit
            c_valid <= 1'b1;
            c_other <= slot_of(pivot_row);
            c_gather <= GATHER_DIAGONAL;
            h_lane[0] <= lane_of(pivot_row);
            h_pivot[0] <= 1'b1;
            pivot_state <= PIVOT_SCALE;
            pivot_timer <= 5'd6;
            pivot_pair <= 3'd0;
          end else if ((pivot_state == PIVOT_SCALE) & (pivot_timer == 5'd0)) begin
            // Reciprocal scales the column two entries a command; the owner keeps it last
            c_valid <= 1'b1;
            c_element <= pivot_row[4:0];
            c_other <= slot_of(pivot_row);
            h_select[0] <= SELECT_SCALAR;
            if (pivot_row != 6'd31) begin
              c_slot <= {pivot_pair[1:0], 1'b0};
              c_condition <= CONDITION_BELOW;
              c_real <= 1'b1;
              c_a <= A_COLUMN;
              c_b <= B_BROADCAST;
              c_destination <= DEST_PAIR;
              pivot_pair <= pivot_pair + 3'd1;
            end
            // The last pair also leaves the reciprocal with the pivot row's owner
            if ((pivot_row == 6'd31) | ({29'd0, pivot_pair} == (SLOTS + 1) / 2 - 1)) begin
              c_last <= (pivot_row != 6'd31);
              c_capture <= CAPTURE_RECIPROCAL;
              pivot_state <= PIVOT_SETTLE;
              pivot_timer <= 5'd2;
            end
          end else if ((pivot_state == PIVOT_SETTLE) & (pivot_timer == 5'd0)) begin
            pivot_state <= PIVOT_READY;
            if (pivot_row == 6'd31) begin
              // The last pivot's reciprocal goes to its diagonal word, as the step commands do
              c_valid <= 1'b1;
              c_slot <= slot_of(pivot_row);
              c_element <= pivot_row[4:0];
              c_condition <= CONDITION_EQUAL;
              c_write <= MEMORY_WORKING;
              c_write_column <= pivot_row[4:0];
              c_write_data <= DATA_RECIPROCAL;
              pivot_state <= PIVOT_IDLE;
              slot <= 4'd0;
              purpose <= PURPOSE_FORWARD;
              wait_count <= 5'd1;
              wait_next <= S_FORWARD_INIT;
              state <= S_WAIT;
            end
          end else if (stream_open) begin
            // Element j of step k on slot s: W_ij -= l_ik conj(c_j) for rows i >= j
            c_valid <= 1'b1;
            c_slot <= slot[2:0];
            c_element <= element[4:0];
            c_condition <= CONDITION_AT_OR_BELOW;
            c_other <= slot_of(element);
            c_gather <= GATHER_HELD;
            h_select[0] <= SELECT_GATHER;
            h_lane[0] <= lane_of(element);
            if (step == 6'd0) begin
              c_read <= MEMORY_COVARIANCE;
              c_read_buffer <= matrix_buffer;
              c_read_half <= matrix_half;
              c_shift_a <= OPERAND_SHIFT;
              c_sigma <= 1'b1;
            end else begin
              c_read <= MEMORY_WORKING;
            end
            c_column <= element[4:0];
            c_a <= A_MULTIPLIER;
            c_b <= B_BROADCAST;
            c_conjugate_b <= 1'b1;
            c_acc <= ACC_MEMORY;
            c_negate <= 1'b1;
            c_shift_r <= 6'd12;
            c_write <= MEMORY_WORKING;
            if (lookahead) begin
              c_destination <= DEST_COLUMN;
              c_write_column <= step[4:0];
              c_write_data <= DATA_MULTIPLIER;
              if (slot[2:0] == element_first_slot) begin
                pivot_state <= PIVOT_GATHER;
                pivot_row <= element;
                pivot_timer <= 5'd5;
              end
            end else begin
              c_write_column <= element[4:0];
              c_write_data <= DATA_OPERAND;
            end
            slot <= slot + 4'd1;
            if (slot == LAST_SLOT) begin
              element <= element + 6'd1;
              slot <= {1'b0, slot_of(element + 6'd1)};
              if (element == 6'd31) begin
                stream_open <= 1'b0;
              end
            end
          end else if (pivot_state == PIVOT_READY) begin
            // Next step: multipliers and broadcast column entries move up, and the pivot's owner
            // writes the reciprocal into the pivot's diagonal word
            c_valid <= 1'b1;
            c_step <= 1'b1;
            c_slot <= slot_of(pivot_row);
            c_element <= pivot_row[4:0];
            c_condition <= CONDITION_EQUAL;
            c_write <= MEMORY_WORKING;
            c_write_column <= pivot_row[4:0];
            c_write_data <= DATA_RECIPROCAL;
            step <= step + 6'd1;
            element <= step + 6'd2;
            slot <= {1'b0, slot_of(step + 6'd2)};
            stream_open <= 1'b1;
            pivot_state <= PIVOT_IDLE;
          end
        end

        // Forward solve: z = v << 11, then z_i -= l_ij zb_j with zb_j broadcast by its owner
        S_FORWARD_INIT: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_VECTOR;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd2048;
          c_destination <= DEST_ROW;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            element <= 6'd0;
            slot <= {1'b0, slot_of(6'd1)};
            period <= 5'd0;
            wait_count <= 5'd3;
            wait_next <= S_FORWARD;
            state <= S_WAIT;
          end
        end

        S_FORWARD: begin
          period <= period + 5'd1;
          if (slot <= LAST_SLOT) begin
            c_valid <= 1'b1;
            c_slot <= slot[2:0];
            c_element <= element[4:0];
            c_condition <= CONDITION_BELOW;
            c_other <= slot_of(element);
            c_gather <= GATHER_ROW;
            h_select[0] <= SELECT_GATHER;
            h_lane[0] <= lane_of(element);
            c_read <= MEMORY_WORKING;
            c_column <= element[4:0];
            c_a <= A_MEMORY;
            c_b <= B_BROADCAST;
            c_acc <= ACC_ROW;
            c_negate <= 1'b1;
            c_destination <= DEST_ROW;
            slot <= slot + 4'd1;
          end
          // The next element waits until this one's first update has reached the row sum
          if ((period >= 5'd5) & ((slot >= LAST_SLOT) | (slot > LAST_SLOT))) begin
            period <= 5'd0;
            element <= element + 6'd1;
            slot <= {1'b0, slot_of(element + 6'd2)};
            if (element == 6'd30) begin
              slot <= 4'd0;
              purpose <= PURPOSE_FORWARD;
              wait_count <= 5'd1;
              wait_next <= S_MAXIMUM;
              state <= S_WAIT;
            end
          end
        end

        // Diagonal scaling u = rnd(zm r, n - 6) with each row's own reciprocal
        S_DIAGONAL: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_read <= MEMORY_WORKING;
          c_diagonal_read <= 1'b1;
          c_real <= 1'b1;
          c_a <= A_ROW;
          c_shift_a <= renormalize_shift;
          c_b <= B_RECIPROCAL;
          c_shift_r <= 6'b111010;
          c_destination <= DEST_ROW_SCALED;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            purpose <= PURPOSE_SCALED;
            wait_count <= 5'd1;
            wait_next <= S_MAXIMUM;
            state <= S_WAIT;
          end
        end

        // Back solve: w = um << 13, then one element a period, lane partials summed in the hub
        S_BACK_INIT: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_ROW;
          c_shift_a <= renormalize_shift;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_SEQUENCER;
          h_value[0] <= 36'd8192;
          c_destination <= DEST_ROW;
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            element <= 6'd31;
            period <= 5'd0;
            wait_count <= 5'd1;
            wait_next <= S_BACK;
            state <= S_WAIT;
          end
        end

        S_BACK: begin
          period <= period + 5'd1;
          if (period == 5'd0) begin
            // Critical command of element i: the newest wb comes forward from the broadcast
            if (element != 6'd63) begin
              c_valid <= 1'b1;
              c_slot <= (element == 6'd31) ? LAST_SLOT[2:0] : slot_of(element + 6'd1);
              c_other <= slot_of(element);
              c_element <= element[4:0];
              c_condition <= CONDITION_BELOW;
              c_read <= MEMORY_WORKING;
              c_column <= element[4:0];
              c_a <= A_MEMORY;
              c_conjugate_a <= 1'b1;
              c_b <= B_FORWARD;
              c_negate <= 1'b1;
              c_acc <= ((element == 6'd31) | ({1'b0, slot_of(element + 6'd1)} == LAST_SLOT)) ? ACC_OWNER_ROW : ACC_RUNNING;
              c_capture <= CAPTURE_HELD;
              c_capture_next <= 1'b1;
              c_emit <= 1'b1;
              h_select[0] <= SELECT_SUM;
            end
          end else if (period <= 5'd3) begin
            // Row segments of w for the owner of row i + 1
            if (element != 6'd31) begin
              c_valid <= 1'b1;
              c_slot <= slot_of(element + 6'd1);
              c_element <= element[4:0] + 5'd1;
              c_condition <= CONDITION_EQUAL;
              c_capture <= (period == 5'd1) ? CAPTURE_ROW_LOW : (period == 5'd2) ? CAPTURE_ROW_MIDDLE : CAPTURE_ROW_HIGH;
              h_select[0] <= SELECT_SUM_SEGMENT;
              h_segment[0] <= period[1:0] - 2'd1;
            end
            slot <= {1'b0, slot_of(element)} + 4'd1;
          end else begin
            // Terms of element i - 1 in the slots after its critical one
            if ((element != 6'd0) & (element != 6'd63) & (slot <= LAST_SLOT)) begin
              c_valid <= 1'b1;
              c_slot <= slot[2:0];
              c_other <= slot_of(element - 6'd1);
              c_element <= element[4:0] - 5'd1;
              c_condition <= CONDITION_BELOW;
              c_read <= MEMORY_WORKING;
              c_column <= element[4:0] - 5'd1;
              c_a <= A_MEMORY;
              c_conjugate_a <= 1'b1;
              c_b <= B_HELD;
              c_negate <= 1'b1;
              c_acc <= (slot == {1'b0, slot_of(element)} + 4'd1) ? ACC_OWNER_ROW : ACC_RUNNING;
              slot <= slot + 4'd1;
            end
          end
          if (period == BACK_PERIOD - 5'd1) begin
            period <= 5'd0;
            element <= element - 6'd1;
            if (element == 6'd63) begin
              slot <= 4'd0;
              purpose <= PURPOSE_BACK;
              wait_count <= 5'd1;
              wait_next <= S_MAXIMUM;
              state <= S_WAIT;
            end
          end
        end

        // Alignment: port 0 to the aligner, then every entry rotated and stored
        S_ALIGN: begin
          c_valid <= 1'b1;
          c_other <= 3'd0;
          c_gather <= GATHER_VECTOR;
          h_lane[0] <= 4'd0;
          h_align[0] <= 1'b1;
          state <= S_ALIGN_WAIT;
        end

        S_ALIGN_WAIT: begin
          if (align_valid) begin
            if (align_weak) begin
              weak_reference_count <= weak_reference_count + 32'd1;
              weak_flags[layer] <= 1'b1;
            end
            if (layer_crossed) begin
              crossing_flags[layer] <= 1'b1;
            end
            slot <= 4'd0;
            copy_pass <= 1'b0;
            state <= S_STORE;
          end
        end

        S_STORE: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_VECTOR;
          c_b <= B_BROADCAST;
          h_select[0] <= SELECT_ALIGNER;
          c_destination <= DEST_HELD_STORED;
          c_shift_r <= 6'd17;
          c_write <= MEMORY_VECTOR;
          c_store_address <= copy_pass ? (8'd152 + {5'd0, layer, 1'b0} + {7'd0, slot[1]})
                                       : ({index, 3'd0} + {5'd0, layer, 1'b0} + {7'd0, slot[1]});
          slot <= slot + 4'd1;
          if (slot == STORE_LAST_SLOT) begin
            slot <= 4'd0;
            if ((index == 5'd0) & ~copy_pass) begin
              copy_pass <= 1'b1;
            end else begin
              wait_count <= 5'd3;
              wait_next <= S_CHECK;
              state <= S_WAIT;
            end
          end
        end

        // Squared norm of the stored entries decides whether the vector seeds
        S_CHECK: begin
          c_valid <= 1'b1;
          c_slot <= slot[2:0];
          c_a <= A_HELD;
          c_b <= B_HELD;
          c_conjugate_b <= 1'b1;
          c_acc <= (slot == 4'd0) ? ACC_ZERO : ACC_RUNNING;
          c_emit <= (slot == LAST_SLOT);
          slot <= slot + 4'd1;
          if (slot == LAST_SLOT) begin
            slot <= 4'd0;
            wait_count <= REDUCE_WAIT + 5'd1;
            wait_next <= S_CHECK_WAIT;
            state <= S_WAIT;
          end
        end

        S_CHECK_WAIT: begin
          // A layer that crossed another in its second factorization seeds nothing
          running_valid[layer] <= ($signed(sum) >= $signed(STORED_NORM_MIN)) & ~second_crossed;
          if (index == 5'd0) begin
            copy_valid[layer] <= ($signed(sum) >= $signed(STORED_NORM_MIN)) & ~second_crossed;
          end
          previous_empty <= 1'b0;
          pending_operation <= OP_LAMBDA;
          operation_next <= S_LAMBDA;
          state <= S_OP_START;
        end

        // Strength of the layer and the next layer's frame
        S_LAMBDA: begin
          if (strength_valid) begin
            strength_seen[layer] <= 1'b1;
            if (~strength_seen[layer] | ($signed(strength) > $signed(strength_best[layer]))) begin
              strength_best[layer] <= strength;
            end
          end
          if (layer == layers_m1) begin
            if ((now - subband_start) > subband_cycles) begin
              subband_cycles <= now - subband_start;
            end
            state <= S_SUBBAND_END;
          end else begin
            layer <= layer + 2'd1;
            state <= S_LAYER;
          end
        end

        S_SUBBAND_END: begin
          buffer_release <= 1'b1;
          buffer_release_id <= buffer;
          if (last & core_report_open) begin
            core_report_open <= 1'b0;
            stamp_sending[sending_write] <= stamp_report;
            sending_write <= (sending_write == 2'd2) ? 2'd0 : sending_write + 2'd1;
            report_begin <= 1'b1;
            report_count_n3 <= count;
            report_keep_m1 <= keep_m1;
            report_layers_m1 <= layers_m1;
            report_flags <= {cold_flags, weak_flags, crossing_flags};
            for (position = 0; position < 4; position = position + 1) begin
              if (~strength_seen[position]) begin
                report_strength[8*position +: 8] <= 8'h80;
              end else if ($signed(strength_best[position]) > $signed(10'sd127)) begin
                report_strength[8*position +: 8] <= 8'h7F;
              end else if ($signed(strength_best[position]) < $signed(-10'sd128)) begin
                report_strength[8*position +: 8] <= 8'h80;
              end else begin
                report_strength[8*position +: 8] <= strength_best[position][7:0];
              end
            end
            dft_second <= 1'b0;
            dft_layer <= 2'd0;
            dft_round <= 5'd0;
            dft_command <= 8'd0;
            dft_flush <= 1'b0;
            dft_slot <= 4'd0;
            dft_subband <= 5'd0;
            dft_twiddle <= 5'd0;
            state <= S_DFT;
          end else begin
            state <= S_IDLE;
          end
        end

        // DFT rounds: one (layer, bin) a round, the previous round's coefficients gathered meanwhile
        S_DFT: if (~store_busy) begin
          c_valid <= 1'b1;
          if ((dft_command >= 8'd8) & (dft_command < 8'd40)) begin
            c_other <= slot_of({1'b0, dft_port[4:0]});
            h_lane[0] <= lane_of({1'b0, dft_port[4:0]});
            if ((dft_round != 5'd0) | dft_flush | (dft_layer != 2'd0)) begin
              c_gather <= GATHER_HELD;
              h_coefficient[0] <= 1'b1;
            end
          end
          if (~dft_flush & (dft_command >= dft_first_mac)) begin
            c_slot <= dft_slot[2:0];
            c_read <= MEMORY_VECTOR;
            c_store_address <= {dft_subband, 3'd0} + {5'd0, dft_layer, 1'b0} + {7'd0, dft_slot[1]};
            dft_slot <= dft_slot + 4'd1;
            if (dft_slot == LAST_SLOT) begin
              dft_slot <= 4'd0;
              dft_subband <= dft_subband + 5'd1;
              dft_twiddle <= dft_twiddle_next;
            end
            c_a <= A_STORED;
            c_b <= B_BROADCAST;
            h_select[0] <= SELECT_TWIDDLE;
            h_twiddle[0] <= 1'b1;
            h_twiddle_index[0] <= dft_twiddle;
            c_acc <= (dft_subband == 5'd0) ? ACC_ZERO : ACC_ROW;
            c_destination <= (dft_subband == count - 5'd1) ? DEST_HELD : DEST_ROW;
            c_shift_r <= 6'd19;
          end
          dft_command <= dft_command + 8'd1;
          if (dft_command == dft_length - 8'd1) begin
            dft_command <= 8'd0;
            dft_slot <= 4'd0;
            dft_subband <= 5'd0;
            dft_twiddle <= 5'd0;
            if (dft_flush) begin
              state <= dft_second ? S_WRITTEN_WAIT : S_BINS_WAIT;
            end else if (dft_round == (dft_second ? {1'b0, keep_now} : count) - 5'd1) begin
              dft_round <= 5'd0;
              if (dft_layer == layers_m1) begin
                dft_flush <= 1'b1;
              end else begin
                dft_layer <= dft_layer + 2'd1;
              end
            end else begin
              dft_round <= dft_round + 5'd1;
            end
          end
        end

        S_BINS_WAIT: begin
          if (bins_ready) begin
            dft_second <= 1'b1;
            dft_layer <= 2'd0;
            dft_round <= 5'd0;
            dft_command <= 8'd0;
            dft_flush <= 1'b0;
            dft_slot <= 4'd0;
            dft_subband <= 5'd0;
            dft_twiddle <= 5'd0;
            state <= S_DFT;
          end
        end

        S_WRITTEN_WAIT: begin
          if (written_seen | report_written) begin
            state <= S_IDLE;
          end
        end

        // Generic wait, then a scalar operation
        S_WAIT: begin
          if (wait_count <= 5'd1) begin
            state <= wait_next;
          end else begin
            wait_count <= wait_count - 5'd1;
          end
        end

        S_OP_START: begin
          operation <= pending_operation;
          operation_start <= 1'b1;
          state <= S_OP_WAIT;
        end

        S_OP_WAIT: begin
          if (operation_done) begin
            phase <= 2'd0;
            slot <= 4'd0;
            state <= operation_next;
          end
        end

        default: begin
          state <= S_IDLE;
        end
      endcase

      // A new report's first header waits until the core has finished the previous report
      report_start_allowed <= ~core_report_open & (state != S_SUBBAND_END) & (state != S_DFT)
                            & (state != S_BINS_WAIT) & (state != S_WRITTEN_WAIT);

      if (hold_now) begin
        cov_hold <= buffer ? 2'b01 : 2'b10;
        hold_tail <= 4'd8;
      end else if (hold_tail != 4'd0) begin
        hold_tail <= hold_tail - 4'd1;
      end else begin
        cov_hold <= 2'b00;
      end
    end
  end

endmodule
