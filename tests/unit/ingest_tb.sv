// Unit testbench of vt_ingest: row mapping, buffer ownership, holds and malformed subbands
`timescale 1ns/1ps
module ingest_tb;

  parameter LANES = 8;

  localparam SLOTS = (32 + LANES - 1) / LANES;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  always #1 clk = ~clk;

  reg          cov_valid = 1'b0;
  wire         cov_ready;
  reg  [255:0] cov_data = 256'd0;
  reg          cov_last = 1'b0;
  reg  [2:0]   cfg_keep_m1 = 3'd7;
  reg  [1:0]   cfg_layers_m1 = 2'd3;
  reg          cfg_enable = 1'b1;
  reg          cfg_landed = 1'b0;
  reg          report_start_allowed = 1'b1;
  reg  [1:0]   cov_hold = 2'b00;

  wire [LANES-1:0]    cov_write_valid;
  wire [LANES-1:0]    cov_write_buffer;
  wire [3*LANES-1:0]  cov_write_slot;
  wire [5*LANES-1:0]  cov_write_column;
  wire [64*LANES-1:0] cov_write_data;

  wire       subband_ready;
  wire       subband_buffer;
  wire [4:0] subband_index;
  wire [4:0] subband_count;
  wire [7:0] subband_exponent;
  wire       subband_first;
  wire       subband_last;
  wire [1:0] subband_layers_m1;
  wire [2:0] subband_keep_m1;
  reg        subband_take = 1'b0;
  reg        buffer_release = 1'b0;
  reg        buffer_release_id = 1'b0;
  wire       report_abandon;
  wire       report_first_beat;
  wire       malformed;
  wire [31:0] malformed_count;

  vt_ingest #(.LANES(LANES)) dut (
    .clk (clk),
    .reset_n (reset_n),
    .port_reset_in_n (reset_n),
    .scan_en (1'b0),
    .cov_valid (cov_valid),
    .cov_ready (cov_ready),
    .cov_data (cov_data),
    .cov_last (cov_last),
    .cfg_keep_m1 (cfg_keep_m1),
    .cfg_layers_m1 (cfg_layers_m1),
    .cfg_enable (cfg_enable),
    .cfg_landed (cfg_landed),
    .report_start_allowed (report_start_allowed),
    .cov_hold (cov_hold),
    .cov_write_valid (cov_write_valid),
    .cov_write_buffer (cov_write_buffer),
    .cov_write_slot (cov_write_slot),
    .cov_write_column (cov_write_column),
    .cov_write_data (cov_write_data),
    .subband_ready (subband_ready),
    .subband_buffer (subband_buffer),
    .subband_index (subband_index),
    .subband_count (subband_count),
    .subband_exponent (subband_exponent),
    .subband_first (subband_first),
    .subband_last (subband_last),
    .subband_layers_m1 (subband_layers_m1),
    .subband_keep_m1 (subband_keep_m1),
    .subband_take (subband_take),
    .buffer_release (buffer_release),
    .buffer_release_id (buffer_release_id),
    .report_abandon (report_abandon),
    .report_first_beat (report_first_beat),
    .malformed (malformed),
    .malformed_count (malformed_count)
  );

  integer errors = 0;
  integer matrix_size = 32;
  integer buffer_total = 2;
  integer lane_total = LANES;
  integer slot_total = SLOTS;
  integer cycle = 0;

  task automatic fail(input string message);
    begin
      $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  // reference mapping
  function automatic integer lane_of(input integer row);
    if (((row / LANES) % 2) == 0) begin
      return row % LANES;
    end
    return LANES - 1 - (row % LANES);
  endfunction

  function automatic [31:0] entry_value(input integer seed, input integer row, input integer column);
    reg [31:0] x;
    begin
      x = seed * 32'd2654435761 + row * 32'd40503 + column * 32'd977 + 32'd12345;
      x = x ^ (x >> 15);
      x = x * 32'd2246822519;
      x = x ^ (x >> 13);
      if (((seed + row + column) % 29) == 0) begin
        x[31:16] = 16'h8000;
      end
      return x;
    end
  endfunction

  function automatic [63:0] expected_word(input integer seed, input integer row, input integer column);
    reg [31:0] value;
    reg signed [31:0] in_phase;
    reg signed [31:0] quadrature;
    begin
      if (column >= row) begin
        value = entry_value(seed, row, column);
        in_phase = {{16{value[15]}}, value[15:0]};
        quadrature = (row == column) ? 32'sd0 : {{16{value[31]}}, value[31:16]};
      end else begin
        value = entry_value(seed, column, row);
        in_phase = {{16{value[15]}}, value[15:0]};
        quadrature = -{{16{value[31]}}, value[31:16]};
      end
      return {quadrature, in_phase};
    end
  endfunction

  // stimulus queue: {is_header, last, data}
  reg [257:0] beats [$];
  integer     good_seeds [$];
  reg [31:0]  good_headers [$];
  integer     expected_malformed = 0;
  integer     expected_abandon = 0;
  integer     expected_first_beats = 0;

  function automatic [255:0] header_word(input integer index, input integer count, input integer first,
                                         input integer last, input integer exponent, input integer code);
    reg [255:0] word;
    begin
      word = {8{32'hDEADBEEF}};
      word[7:0] = code[7:0];
      word[15:8] = exponent[7:0];
      word[20:16] = index[4:0];
      word[25:21] = count[4:0];
      word[26] = first[0];
      word[27] = last[0];
      return word;
    end
  endfunction

  task automatic push_header(input integer index, input integer count, input integer first,
                             input integer last, input integer code, input integer with_last);
    reg [255:0] word;
    begin
      word = header_word(index, count, first, last, index * 3 - 7, code);
      beats.push_back({1'b1, with_last[0], word});
      if (index == 0) begin
        expected_first_beats = expected_first_beats + 1;
      end
    end
  endtask

  // data beats of one subband; last_beat is where cov_last is put, beats is how many are sent
  task automatic push_data(input integer seed, input integer beat_total, input integer last_beat);
    reg [255:0] word;
    integer row;
    integer column;
    integer entry;
    integer beat;
    begin
      entry = 0;
      beat = 0;
      word = 256'd0;
      for (row = 0; row < matrix_size; row = row + 1) begin
        for (column = row; column < matrix_size; column = column + 1) begin
          word[32*(entry%8) +: 32] = entry_value(seed, row, column);
          entry = entry + 1;
          if ((entry % 8) == 0) begin
            if (beat < beat_total) begin
              beats.push_back({1'b0, (beat == last_beat) ? 1'b1 : 1'b0, word});
            end
            beat = beat + 1;
          end
        end
      end
      while (beat < beat_total) begin
        beats.push_back({1'b0, (beat == last_beat) ? 1'b1 : 1'b0, {8{32'h0BAD0BAD}}});
        beat = beat + 1;
      end
    end
  endtask

  integer next_seed = 1;

  task automatic push_good_subband(input integer index, input integer count);
    begin
      push_header(index, count, index == 0, index == count - 1, 8'hC5, 0);
      push_data(next_seed, 66, 65);
      good_seeds.push_back(next_seed);
      good_headers.push_back({index[4:0], count[4:0], (index == 0) ? 1'b1 : 1'b0, (index == count - 1) ? 1'b1 : 1'b0});
      next_seed = next_seed + 1;
    end
  endtask

  task automatic push_good_report(input integer count);
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        push_good_subband(index, count);
      end
    end
  endtask

  // link driver
  integer valid_percent = 100;
  integer hold_percent = 0;
  integer take_delay_max = 8;
  integer release_delay_max = 40;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cov_valid && cov_ready) begin
      if (beats[0][257]) begin
        clear_counts();
        if (!dut.report_active && !start_allowed_before) begin
          fail("header taken with no report open while a report start was not allowed");
        end
      end
      void'(beats.pop_front());
    end
  end

  integer offer_draw;
  integer hold_draw;
  integer start_percent = 100;
  reg     start_allowed_before = 1'b1;

  always @(posedge clk) begin
    start_allowed_before <= report_start_allowed;
  end

  always @(negedge clk) begin
    offer_draw = $urandom % 100;
    hold_draw = $urandom % 1000000;
    if (beats.size() > 0 && offer_draw < valid_percent) begin
      cov_valid <= 1'b1;
      cov_data <= beats[0][255:0];
      cov_last <= beats[0][256];
    end else begin
      cov_valid <= 1'b0;
      cov_data <= {8{32'hFFFF0000}};
      cov_last <= hold_draw[20];
    end
    report_start_allowed <= ((hold_draw / 100) % 100) < start_percent;
    if ((hold_draw % 100) < hold_percent) begin
      cov_hold <= hold_draw[9:8];
    end else begin
      cov_hold <= 2'b00;
    end
  end

  // write scoreboard
  reg [63:0] stored [0:1][0:LANES-1][0:SLOTS-1][0:31];
  integer    write_count [0:1][0:LANES-1][0:SLOTS-1][0:31];
  integer    buffer_writes [0:1];
  reg [1:0]  hold_before = 2'b00;
  integer    lane;
  integer    slot;
  integer    column;
  integer    buffer;

  task automatic clear_counts;
    begin
      for (buffer = 0; buffer < buffer_total; buffer = buffer + 1) begin
        buffer_writes[buffer] = 0;
        for (lane = 0; lane < lane_total; lane = lane + 1) begin
          for (slot = 0; slot < slot_total; slot = slot + 1) begin
            for (column = 0; column < matrix_size; column = column + 1) begin
              write_count[buffer][lane][slot][column] = 0;
            end
          end
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (reset_n && $isunknown({cov_ready, cov_write_valid, subband_ready, report_abandon, report_first_beat, malformed, malformed_count})) begin
      fail("unknown control output");
    end
    hold_before <= cov_hold;
    if (reset_n) begin
      for (lane = 0; lane < lane_total; lane = lane + 1) begin
        if (cov_write_valid[lane]) begin
          buffer = cov_write_buffer[lane];
          slot = cov_write_slot[3*lane +: 3];
          column = cov_write_column[5*lane +: 5];
          if (hold_before[buffer]) begin
            fail($sformatf("lane %0d wrote buffer %0d one cycle after its hold", lane, buffer));
          end
          if (slot >= SLOTS) begin
            fail($sformatf("lane %0d slot %0d out of range", lane, slot));
          end else begin
            stored[buffer][lane][slot][column] = cov_write_data[64*lane +: 64];
            write_count[buffer][lane][slot][column] = write_count[buffer][lane][slot][column] + 1;
          end
          buffer_writes[buffer] = buffer_writes[buffer] + 1;
        end
      end
    end
  end

  task automatic check_buffer(input integer which, input integer seed);
    integer row;
    integer col;
    integer target_lane;
    integer target_slot;
    begin
      if (buffer_writes[which] != 1024) begin
        fail($sformatf("buffer %0d took %0d writes, not 1024", which, buffer_writes[which]));
      end
      if (buffer_writes[1 - which] != 0) begin
        fail($sformatf("buffer %0d written while buffer %0d was filled", 1 - which, which));
      end
      for (row = 0; row < matrix_size; row = row + 1) begin
        target_lane = lane_of(row);
        target_slot = row / LANES;
        for (col = 0; col < matrix_size; col = col + 1) begin
          if (write_count[which][target_lane][target_slot][col] != 1) begin
            fail($sformatf("row %0d column %0d written %0d times", row, col, write_count[which][target_lane][target_slot][col]));
          end else if (stored[which][target_lane][target_slot][col] != expected_word(seed, row, col)) begin
            fail($sformatf("row %0d column %0d holds %h, expected %h", row, col,
                           stored[which][target_lane][target_slot][col], expected_word(seed, row, col)));
          end
        end
      end
    end
  endtask

  // sequencer stand-in: takes each subband, checks it, releases its buffer later
  integer subbands_taken = 0;
  integer debug = 0;

  integer abandons_seen = 0;
  integer malformed_seen = 0;
  integer first_beats_seen = 0;
  reg [1:0] core_owns = 2'b00;

  always @(posedge clk) begin
    if (debug && (report_abandon || malformed || report_first_beat || (cov_valid && cov_ready && beats[0][257]) || subband_take)) begin
      $display("%0d: abandon %0d malformed %0d first %0d header_in %0d take %0d ready %0d beats %0d", cycle, report_abandon, malformed,
               report_first_beat, cov_valid && cov_ready && beats[0][257], subband_take, subband_ready, beats.size());
    end
    if (debug && malformed) begin
      $display("%0d: malformed beat_count %0d", cycle, dut.beat_count);
    end
    if (report_abandon) begin
      abandons_seen <= abandons_seen + 1;
    end
    if (malformed) begin
      malformed_seen <= malformed_seen + 1;
    end
    if (report_first_beat) begin
      first_beats_seen <= first_beats_seen + 1;
    end
  end

  integer take_wait = 0;
  integer release_buffers [$];
  integer release_due [$];
  integer seed;
  reg [31:0] header;

  always @(negedge clk) begin
    subband_take <= 1'b0;
    buffer_release <= 1'b0;
    if (!reset_n) begin
      release_buffers.delete();
      release_due.delete();
      core_owns = 2'b00;
    end else if (subband_ready && !subband_take) begin
      if (take_wait > 0) begin
        take_wait = take_wait - 1;
      end else begin
        take_wait = $urandom % (take_delay_max + 1);
        if (good_seeds.size() == 0) begin
          fail("subband delivered that was never sent");
        end else begin
          seed = good_seeds.pop_front();
          header = good_headers.pop_front();
          if ({subband_index, subband_count, subband_first, subband_last} != header[11:0]) begin
            fail($sformatf("subband fields %h, expected %h", {subband_index, subband_count, subband_first, subband_last}, header[11:0]));
          end
          if (subband_exponent != 8'(subband_index * 3 - 7)) begin
            fail("subband exponent");
          end
          if (subband_layers_m1 != cfg_layers_m1 || subband_keep_m1 != cfg_keep_m1) begin
            fail("configuration not captured at the report's first header");
          end
          if (core_owns[subband_buffer]) begin
            fail("subband delivered in a buffer the core still owns");
          end
          check_buffer(subband_buffer, seed);
        end
        core_owns[subband_buffer] = 1'b1;
        subband_take <= 1'b1;
        subbands_taken = subbands_taken + 1;
        release_buffers.push_back(subband_buffer);
        release_due.push_back(cycle + 1 + $urandom % release_delay_max);
      end
    end
    if (reset_n && release_due.size() > 0 && release_due[0] <= cycle) begin
      core_owns[release_buffers[0]] = 1'b0;
      buffer_release <= 1'b1;
      buffer_release_id <= release_buffers[0][0];
      void'(release_buffers.pop_front());
      void'(release_due.pop_front());
    end
  end

  task automatic wait_drained(input integer limit);
    integer waited;
    begin
      waited = 0;
      while ((beats.size() > 0 || good_seeds.size() > 0) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      repeat (20) @(posedge clk);
      if (waited >= limit) begin
        fail($sformatf("stream stalled with %0d beats left", beats.size()));
        beats.delete();
      end
    end
  endtask

  integer start_cycle;
  integer count_before;

  initial begin
    clear_counts();
    repeat (5) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;

    // no header before the configuration has landed, nor while disabled
    push_good_report(1);
    repeat (40) @(posedge clk);
    if (beats.size() != 67) begin
      fail("header taken before the configuration landed");
    end
    cfg_enable = 1'b0;
    cfg_landed = 1'b1;
    repeat (40) @(posedge clk);
    if (beats.size() != 67) begin
      fail("header taken while ENABLE is 0");
    end
    cfg_enable = 1'b1;
    start_cycle = cycle;
    wait_drained(4000);
    $display("one subband at full rate: %0d cycles", cycle - start_cycle);

    // random valid, holds and slow release
    valid_percent = 70;
    hold_percent = 20;
    cfg_keep_m1 = 3'd2;
    cfg_layers_m1 = 2'd1;
    push_good_report(3);
    wait_drained(20000);

    // malformed headers without an open report, report starts allowed only now and then
    start_percent = 30;
    valid_percent = 85;
    hold_percent = 5;
    push_header(0, 2, 1, 0, 8'hC4, 0);
    push_data(100, 66, 65);
    push_header(0, 0, 1, 0, 8'hC5, 0);
    push_data(101, 66, 65);
    push_header(0, 20, 1, 0, 8'hC5, 0);
    push_data(102, 66, 65);
    push_header(2, 2, 0, 1, 8'hC5, 0);
    push_data(103, 66, 65);
    push_header(0, 2, 0, 0, 8'hC5, 0);
    push_data(104, 66, 65);
    push_header(0, 1, 1, 0, 8'hC5, 0);
    push_data(105, 66, 65);
    push_header(1, 3, 0, 0, 8'hC5, 0);
    push_data(106, 66, 65);
    push_header(0, 1, 1, 1, 8'hC5, 1);
    expected_malformed = expected_malformed + 8;
    push_good_report(1);
    wait_drained(20000);

    // malformed subbands inside an open report abandon it
    push_good_subband(0, 4);
    push_good_subband(1, 4);
    push_header(3, 4, 0, 0, 8'hC5, 0);
    push_data(200, 66, 65);
    push_good_subband(0, 3);
    push_header(1, 4, 0, 0, 8'hC5, 0);
    push_data(201, 66, 65);
    push_good_subband(0, 2);
    push_header(1, 2, 0, 1, 8'hC5, 1);
    push_header(0, 2, 1, 0, 8'hC5, 0);
    push_data(202, 31, 30);
    push_header(0, 1, 1, 1, 8'hC5, 0);
    push_data(203, 71, 70);
    expected_malformed = expected_malformed + 5;
    expected_abandon = expected_abandon + 5;
    push_good_report(2);
    wait_drained(40000);

    // back-to-back single-subband reports at full rate, fast release
    start_percent = 100;
    valid_percent = 100;
    hold_percent = 0;
    take_delay_max = 0;
    release_delay_max = 2;
    push_good_report(1);
    push_good_report(1);
    push_good_report(1);
    wait_drained(20000);

    if (good_seeds.size() != 0) begin
      fail($sformatf("%0d subbands never delivered", good_seeds.size()));
    end
    if (malformed_seen != expected_malformed || malformed_count != expected_malformed) begin
      fail($sformatf("malformed pulses %0d, counter %0d, expected %0d", malformed_seen, malformed_count, expected_malformed));
    end
    if (abandons_seen != expected_abandon) begin
      fail($sformatf("abandons %0d, expected %0d", abandons_seen, expected_abandon));
    end
    if (first_beats_seen != expected_first_beats) begin
      fail($sformatf("first-beat pulses %0d, expected %0d", first_beats_seen, expected_first_beats));
    end

    // reset in mid-subband, then a subband in the first cycles after it
    push_good_report(1);
    void'(good_seeds.pop_back());
    void'(good_headers.pop_back());
    repeat (300) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b0;
    #0.1;
    if (cov_ready) begin
      fail("cov_ready high while reset is asserted");
    end
    repeat (4) @(posedge clk);
    beats.delete();
    @(negedge clk);
    reset_n = 1'b1;
    count_before = subbands_taken;
    push_good_report(1);
    wait_drained(4000);
    if (subbands_taken != count_before + 1) begin
      fail("no subband after reset");
    end

    $display("subbands %0d, malformed %0d, abandoned %0d", subbands_taken, malformed_seen, abandons_seen);
    if (errors == 0) begin
      $display("UNIT PASS ingest LANES=%0d", LANES);
    end else begin
      $display("UNIT FAIL ingest LANES=%0d (%0d errors)", LANES, errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("UNIT FAIL ingest: watchdog");
    $finish;
  end

endmodule
