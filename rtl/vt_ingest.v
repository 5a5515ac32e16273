// Ingest takes subbands from the covariance link through an input register that acts as a
// skid buffer in front of the held beat, and checks each header. A data beat is held while its
// entries are written one per cycle, each into its own row and its conjugate into the mirrored
// row, both in the same cycle unless one lane owns both rows. The lanes' two covariance buffers
// alternate by a pointer with an owner bit each, so a subband waits until the sequencer has
// released the buffer it needs. Writes leave through a shared register stage and then one
// register set per lane, which is placed next to its lane.
module vt_ingest #(
  parameter LANES = 8
) (
  input                     clk,
  input                     reset_n,
  input                     port_reset_in_n,
  input                     scan_en,

  input                     cov_valid,
  output                    cov_ready,
  input      [255:0]        cov_data,
  input                     cov_last,

  input      [2:0]          cfg_keep_m1,
  input      [1:0]          cfg_layers_m1,
  input                     cfg_enable,
  input                     cfg_landed,
  input                     report_start_allowed,

  input      [1:0]          cov_hold,
  output reg [LANES-1:0]    cov_write_valid,
  output reg [LANES-1:0]    cov_write_buffer,
  output reg [3*LANES-1:0]  cov_write_slot,
  output reg [5*LANES-1:0]  cov_write_column,
  output     [64*LANES-1:0] cov_write_data,

  output reg                subband_ready,
  output reg                subband_buffer,
  output reg [4:0]          subband_index,
  output reg [4:0]          subband_count,
  output reg [7:0]          subband_exponent,
  output reg                subband_first,
  output reg                subband_last,
  output reg [1:0]          subband_layers_m1,
  output reg [2:0]          subband_keep_m1,
  input                     subband_take,
  input                     buffer_release,
  input                     buffer_release_id,
  output reg                report_abandon,
  output reg                report_first_beat,
  output                    report_open,

  output reg                malformed,
  output reg [31:0]         malformed_count
);

  // zigzag row ownership
  function integer lane_constant;
    input integer row;
    begin
      if (((row / LANES) % 2) == 0) begin
        lane_constant = row % LANES;
      end else begin
        lane_constant = LANES - 1 - (row % LANES);
      end
    end
  endfunction

  function [3:0] lane_of;
    input [4:0] row;
    integer r;
    integer value;
    begin
      lane_of = 4'd0;
      for (r = 0; r < 32; r = r + 1) begin
        value = lane_constant(r);
        if (row == r[4:0]) begin
          lane_of = value[3:0];
        end
      end
    end
  endfunction

  function [2:0] slot_of;
    input [4:0] row;
    integer r;
    integer value;
    begin
      slot_of = 3'd0;
      for (r = 0; r < 32; r = r + 1) begin
        value = r / LANES;
        if (row == r[4:0]) begin
          slot_of = value[2:0];
        end
      end
    end
  endfunction

  // link state
  reg         ready_q;
  reg         header_next;
  reg         skid_valid;
  reg         skid_header;
  reg [255:0] skid_data;
  reg         skid_last;

  reg         held_valid;
  reg         held_header;
  reg         held_last;
  reg [255:0] held_data;
  reg [2:0]   entry_index;
  reg         mirror_phase;

  // subband and report state
  reg        filling;
  reg [6:0]  beat_count;
  reg        report_active;
  reg [4:0]  expected_index;
  reg [4:0]  open_count;
  reg        abandon_pending;
  reg        fill_pointer;
  reg [1:0]  owner;
  reg        complete_pending;

  // row and column of the entry being written, with their lanes and slots decoded a cycle ahead
  reg [4:0]       entry_row;
  reg [4:0]       entry_column;
  reg             diagonal;
  reg             conflict;
  reg [LANES-1:0] direct_select;
  reg [LANES-1:0] mirror_select;
  reg [2:0]       direct_slot;
  reg [2:0]       mirror_slot;

  // header check result, registered so that a header is acted on in its second cycle
  reg        header_checked;
  reg        header_ok;

  // The port is gated by a synchronizer of its own next to it, because the shared reset net
  // fans out to every register and is too slow for the port budget.
  wire port_enable;

  vt_reset_sync u_port_gate (
    .clk         (clk),
    .reset_in_n  (port_reset_in_n),
    .reset_out_n (port_enable)
  );

  assign cov_ready = ready_q & port_enable;

  wire transfer;
  assign transfer = cov_valid & cov_ready;

  // header check
  wire [7:0] header_code;
  wire [7:0] header_exponent;
  wire [4:0] header_index;
  wire [4:0] header_count;
  wire       header_first;
  wire       header_final;
  wire [4:0] header_expected;
  wire       header_fields_ok;

  assign header_code = held_data[7:0];
  assign header_exponent = held_data[15:8];
  assign header_index = held_data[20:16];
  assign header_count = held_data[25:21];
  assign header_first = held_data[26];
  assign header_final = held_data[27];
  assign header_expected = report_active ? expected_index : 5'd0;

  assign header_fields_ok = (header_code == 8'hC5)
                          & (header_count != 5'd0)
                          & (header_count <= 5'd19)
                          & (header_index < header_count)
                          & (header_first == (header_index == 5'd0))
                          & (header_final == (header_index == header_count - 5'd1))
                          & (header_index == header_expected)
                          & (!report_active | (header_count == open_count))
                          & !held_last;

  wire header_good;
  wire header_bad;
  assign header_good = held_valid & held_header & header_checked & header_ok;
  assign header_bad = held_valid & held_header & header_checked & !header_ok;

  // data beat state
  wire stall;
  wire shared_busy;
  wire data_beat;
  wire at_last_beat;
  wire data_malformed;
  wire writing;
  assign data_beat = held_valid & !held_header;
  assign at_last_beat = (beat_count == 7'd65);
  assign data_malformed = data_beat & filling & (held_last != at_last_beat);
  assign writing = data_beat & filling & !data_malformed & !cov_hold[fill_pointer] & !stall;

  // The entry goes to its own row and, unless it is diagonal, its conjugate to the mirrored
  // row. When one lane owns both rows the mirror takes a second cycle.
  wire [31:0] entry;
  wire        direct_now;
  wire        mirror_now;
  wire        entry_done;
  wire        beat_done;
  wire        subband_complete;
  wire        held_release;
  assign entry = held_data[32*entry_index +: 32];
  assign direct_now = writing & !mirror_phase;
  assign mirror_now = writing & !diagonal & (mirror_phase | !conflict);
  assign entry_done = writing & (mirror_phase | !conflict);
  assign beat_done = entry_done & (entry_index == 3'd7);
  assign subband_complete = beat_done & at_last_beat;
  assign held_release = (held_header & header_checked) | (!held_header & (!filling | data_malformed | beat_done));

  // loading the held register
  wire held_free;
  wire held_load;
  wire header_load;
  assign held_free = !held_valid | held_release;
  assign held_load = skid_valid & held_free;
  assign header_load = held_load & skid_header;

  // link input and skid buffer
  wire skid_valid_next;
  wire data_mode_next;
  wire header_accept;
  wire ready_next;
  assign skid_valid_next = transfer | (skid_valid & !held_load);
  assign data_mode_next = transfer ? !cov_last : !header_next;
  assign header_accept = !skid_valid & !held_valid & !transfer
                       & (report_active | (cfg_landed & cfg_enable & report_start_allowed))
                       & !owner[fill_pointer] & !complete_pending & !subband_ready & !abandon_pending
                       & !cov_hold[fill_pointer];
  assign ready_next = data_mode_next ? (!skid_valid_next & !cov_hold[fill_pointer]) : header_accept;

  always @(posedge clk) begin
    if (!reset_n) begin
      ready_q <= 1'b0;
      header_next <= 1'b1;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ready_next;
      if (transfer) begin
        header_next <= cov_last;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // The two beat registers load on gated clocks, which saves a hold multiplexer per bit.
  wire skid_clock;

  vt_clock_gate u_skid_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (transfer),
    .scan_en   (scan_en),
    .gated_clk (skid_clock)
  );

  always @(posedge skid_clock) begin
    skid_header <= header_next;
    skid_data <= cov_data;
    skid_last <= cov_last;
  end

  // held beat
  always @(posedge clk) begin
    if (!reset_n) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (held_release) begin
      held_valid <= 1'b0;
    end
  end

  wire held_clock;

  vt_clock_gate u_held_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clock)
  );

  always @(posedge held_clock) begin
    held_header <= skid_header;
    held_last <= skid_last;
    held_data <= skid_data;
  end

  // entry walk: row-major through the upper triangle, eight entries a beat
  wire [4:0] walk_row;
  wire [4:0] walk_column;
  wire       walk_step;
  assign walk_step = header_load | entry_done;
  assign walk_row = header_load ? 5'd0 : ((entry_column == 5'd31) ? entry_row + 5'd1 : entry_row);
  assign walk_column = header_load ? 5'd0 : ((entry_column == 5'd31) ? entry_row + 5'd1 : entry_column + 5'd1);

  wire [3:0] walk_direct_lane;
  wire [3:0] walk_mirror_lane;
  assign walk_direct_lane = lane_of(walk_row);
  assign walk_mirror_lane = lane_of(walk_column);

  integer lane_index;

  always @(posedge clk) begin
    if (!reset_n) begin
      entry_index <= 3'd0;
      mirror_phase <= 1'b0;
    end else if (header_load) begin
      entry_index <= 3'd0;
      mirror_phase <= 1'b0;
    end else if (entry_done) begin
      entry_index <= entry_index + 3'd1;
      mirror_phase <= 1'b0;
    end else if (direct_now & conflict) begin
      mirror_phase <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (walk_step) begin
      entry_row <= walk_row;
      entry_column <= walk_column;
      diagonal <= (walk_row == walk_column);
      conflict <= (walk_row != walk_column) & (walk_direct_lane == walk_mirror_lane);
      direct_slot <= slot_of(walk_row);
      mirror_slot <= slot_of(walk_column);
      for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
        direct_select[lane_index] <= (walk_direct_lane == lane_index[3:0]);
        mirror_select[lane_index] <= (walk_mirror_lane == lane_index[3:0]);
      end
    end
  end

  // header check result
  always @(posedge clk) begin
    if (!reset_n) begin
      header_checked <= 1'b0;
    end else begin
      header_checked <= held_valid & held_header & !header_checked;
    end
    header_ok <= header_fields_ok;
  end

  // subband and report state
  always @(posedge clk) begin
    if (!reset_n) begin
      filling <= 1'b0;
      beat_count <= 7'd0;
      report_active <= 1'b0;
      expected_index <= 5'd0;
      open_count <= 5'd0;
      abandon_pending <= 1'b0;
      report_abandon <= 1'b0;
      malformed <= 1'b0;
      malformed_count <= 32'd0;
    end else begin
      malformed <= header_bad | data_malformed;
      if (malformed) begin
        malformed_count <= malformed_count + 32'd1;
      end

      if (header_good) begin
        filling <= 1'b1;
        beat_count <= 7'd0;
        report_active <= 1'b1;
        expected_index <= header_index + 5'd1;
        open_count <= header_count;
      end else if (data_malformed) begin
        filling <= 1'b0;
        report_active <= 1'b0;
      end else if (subband_complete) begin
        filling <= 1'b0;
        if (subband_last) begin
          report_active <= 1'b0;
        end
      end else if (beat_done) begin
        beat_count <= beat_count + 7'd1;
      end else if (header_bad) begin
        report_active <= 1'b0;
      end

      report_abandon <= abandon_pending & !subband_ready;
      if ((header_bad | data_malformed) & report_active) begin
        abandon_pending <= 1'b1;
      end else if (!subband_ready) begin
        abandon_pending <= 1'b0;
      end
    end
  end

  // buffer ownership and the subband handed to the sequencer
  // subband_ready rises once the last write has left the lane stage, so that write is already
  // in the lane's macro input when the sequencer sees the subband.
  always @(posedge clk) begin
    if (!reset_n) begin
      fill_pointer <= 1'b0;
      owner <= 2'b00;
      complete_pending <= 1'b0;
      subband_ready <= 1'b0;
      subband_buffer <= 1'b0;
    end else begin
      if (buffer_release) begin
        owner[buffer_release_id] <= 1'b0;
      end
      if (subband_complete) begin
        owner[fill_pointer] <= 1'b1;
        fill_pointer <= !fill_pointer;
        subband_buffer <= fill_pointer;
        complete_pending <= 1'b1;
      end else if (complete_pending & !shared_busy & !(|cov_write_valid)) begin
        complete_pending <= 1'b0;
      end
      if (complete_pending & !shared_busy & !(|cov_write_valid)) begin
        subband_ready <= 1'b1;
      end else if (subband_take) begin
        subband_ready <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (header_good) begin
      subband_index <= header_index;
      subband_count <= header_count;
      subband_exponent <= header_exponent;
      subband_first <= header_first;
      subband_last <= header_final;
      if (header_index == 5'd0) begin
        subband_layers_m1 <= cfg_layers_m1;
        subband_keep_m1 <= cfg_keep_m1;
      end
    end
  end

  // Open report for STATUS
  // The report closes at the transfer of the final subband's last data beat, which comes ahead of
  // its writes into the lanes by eight cycles or more.
  reg report_closed;

  always @(posedge clk) begin
    if (!reset_n) begin
      report_closed <= 1'b0;
    end else if (header_good) begin
      report_closed <= 1'b0;
    end else if (transfer & !header_next & cov_last & filling & subband_last) begin
      report_closed <= 1'b1;
    end
  end

  assign report_open = report_active & !report_closed;

  always @(posedge clk) begin
    if (!reset_n) begin
      report_first_beat <= 1'b0;
    end else begin
      report_first_beat <= transfer & header_next & (cov_data[20:16] == 5'd0);
    end
  end

  // lane write ports, shared stage: the entry, both quadrature signs and the lanes it goes to
  wire [16:0] quadrature;
  assign quadrature = {entry[31], entry[31:16]};

  reg [LANES-1:0] shared_direct;
  reg [LANES-1:0] shared_mirror;
  reg             shared_buffer;
  reg [15:0]      shared_in_phase;
  reg [16:0]      shared_quadrature_direct;
  reg [16:0]      shared_quadrature_mirror;
  reg [2:0]       shared_direct_slot;
  reg [2:0]       shared_mirror_slot;
  reg [4:0]       shared_row;
  reg [4:0]       shared_column;

  // A write waiting in the shared stage for a held buffer stops the stage and the entry walk.
  assign shared_busy = |(shared_direct | shared_mirror);
  assign stall = shared_busy & cov_hold[shared_buffer];

  always @(posedge clk) begin
    if (!reset_n) begin
      shared_direct <= {LANES{1'b0}};
      shared_mirror <= {LANES{1'b0}};
    end else if (!stall) begin
      shared_direct <= direct_select & {LANES{direct_now}};
      shared_mirror <= mirror_select & {LANES{mirror_now}};
    end
  end

  wire shared_clock;

  vt_clock_gate u_shared_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (writing),
    .scan_en   (scan_en),
    .gated_clk (shared_clock)
  );

  always @(posedge shared_clock) begin
    shared_buffer <= fill_pointer;
    shared_in_phase <= entry[15:0];
    shared_quadrature_direct <= diagonal ? 17'd0 : quadrature;
    shared_quadrature_mirror <= 17'd0 - quadrature;
    shared_direct_slot <= direct_slot;
    shared_mirror_slot <= mirror_slot;
    shared_row <= entry_row;
    shared_column <= entry_column;
  end

  // lane stage: one register set per lane
  reg [16*LANES-1:0] write_in_phase;
  reg [17*LANES-1:0] write_quadrature;

  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_write
      always @(posedge clk) begin
        if (!reset_n) begin
          cov_write_valid[lane] <= 1'b0;
        end else begin
          cov_write_valid[lane] <= !stall & (shared_direct[lane] | shared_mirror[lane]);
        end
      end

      always @(posedge clk) begin
        cov_write_buffer[lane] <= shared_buffer;
        write_in_phase[16*lane +: 16] <= shared_in_phase;
        if (shared_mirror[lane]) begin
          cov_write_slot[3*lane +: 3] <= shared_mirror_slot;
          cov_write_column[5*lane +: 5] <= shared_row;
          write_quadrature[17*lane +: 17] <= shared_quadrature_mirror;
        end else begin
          cov_write_slot[3*lane +: 3] <= shared_direct_slot;
          cov_write_column[5*lane +: 5] <= shared_column;
          write_quadrature[17*lane +: 17] <= shared_quadrature_direct;
        end
      end
    end
  endgenerate

  // storage word: 32-bit I low, 32-bit Q high, mantissas sign-extended
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_word
      assign cov_write_data[64*lane +: 32] = {{16{write_in_phase[16*lane+15]}}, write_in_phase[16*lane +: 16]};
      assign cov_write_data[64*lane+32 +: 32] = {{15{write_quadrature[17*lane+16]}}, write_quadrature[17*lane +: 17]};
    end
  endgenerate

endmodule
