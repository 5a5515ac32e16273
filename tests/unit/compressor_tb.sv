// Unit testbench of vt_compressor: the bench plays the sequencer, the hub and the
// report buffer, and compares kept bins and report words with the model.
`timescale 1ns / 1ps

module compressor_tb;

  localparam MAX_LINES = 32768;
  localparam TIMEOUT = 4000;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg reset_n = 1'b0;

  // Sequencer side
  reg         report_begin = 1'b0;
  reg [4:0]   report_count_n3 = 5'd0;
  reg [2:0]   report_keep_m1 = 3'd0;
  reg [1:0]   report_layers_m1 = 2'd0;
  reg [11:0]  report_flags = 12'd0;
  reg [31:0]  report_strength = 32'd0;
  wire [3:0]  kept_count;
  wire        bins_ready;
  wire [159:0] kept_bins;
  wire        report_written;
  reg         twiddle_request = 1'b0;
  reg [4:0]   twiddle_index = 5'd0;
  wire [35:0] twiddle;

  // Hub side
  reg         coefficient_valid = 1'b0;
  reg [35:0]  coefficient = 36'd0;

  // Report buffer side
  reg         report_free = 1'b1;
  wire        report_write;
  wire [7:0]  report_address;
  wire [31:0] report_data;
  wire        report_commit;
  wire [7:0]  report_words;

  vt_compressor dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .report_begin      (report_begin),
    .report_count_n3   (report_count_n3),
    .report_keep_m1    (report_keep_m1),
    .report_layers_m1  (report_layers_m1),
    .report_flags      (report_flags),
    .report_strength   (report_strength),
    .kept_count        (kept_count),
    .bins_ready        (bins_ready),
    .kept_bins         (kept_bins),
    .report_written    (report_written),
    .twiddle_request   (twiddle_request),
    .twiddle_index     (twiddle_index),
    .twiddle           (twiddle),
    .coefficient_valid (coefficient_valid),
    .coefficient       (coefficient),
    .report_free       (report_free),
    .report_write      (report_write),
    .report_address    (report_address),
    .report_data       (report_data),
    .report_commit     (report_commit),
    .report_words      (report_words)
  );

  // Every table entry through a table of its own
  reg [4:0]   table_count = 5'd1;
  reg         table_start = 1'b0;
  reg         table_request = 1'b0;
  reg [4:0]   table_index = 5'd0;
  wire [35:0] table_twiddle;

  vt_twiddle_table u_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (1'b0),
    .start         (table_start),
    .start_count   (table_count),
    .request       (table_request),
    .index         (table_index),
    .twiddle       (table_twiddle)
  );

  reg [159:0] lines [0:MAX_LINES-1];
  reg [63:0]  twiddles [0:189];
  integer     errors = 0;
  reg [31:0]  noise = 32'h9e37_79b9;

  task automatic next_noise;
    begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end
  endtask

  task automatic fail(input [8*80-1:0] message);
    begin
      $display("FAIL %0s", message);
      errors = errors + 1;
    end
  endtask

  function automatic integer table_line(input integer n3, input integer m);
    begin
      table_line = n3 * (n3 - 1) / 2 + m;
    end
  endfunction

  // Report buffer model
  reg [31:0] buffer [0:255];
  integer    written [0:255];
  reg        clear_buffer = 1'b0;
  reg        free_seen = 1'b0;
  reg        committed = 1'b0;
  integer    commit_count = 0;
  integer    written_pulses = 0;
  integer    committed_words = 0;
  integer    slot;

  always @(posedge clk) begin
    if (clear_buffer) begin
      for (slot = 0; slot < 256; slot = slot + 1) begin
        written[slot] = 0;
        buffer[slot] = 32'hxxxx_xxxx;
      end
      free_seen = report_free;
      committed = 1'b0;
      commit_count = 0;
      written_pulses = 0;
    end else if (reset_n) begin
      if (report_write) begin
        if (!free_seen) begin
          fail("write before the buffer was free");
        end
        if (committed) begin
          fail("write after the commit");
        end
        buffer[report_address] = report_data;
        written[report_address] = written[report_address] + 1;
      end
      if (report_commit) begin
        committed = 1'b1;
        commit_count = commit_count + 1;
        committed_words = report_words;
      end
      if (report_written) begin
        written_pulses = written_pulses + 1;
      end
      if (bins_ready & !free_seen) begin
        fail("bins_ready before the buffer was free");
      end
      if (report_free) begin
        free_seen = 1'b1;
      end
    end
  end

  // Twiddles at the compressor's port, checked two cycles after each request
  reg         twiddle_checking = 1'b0;
  reg         request_1 = 1'b0;
  reg         request_2 = 1'b0;
  reg [35:0]  expected_1 = 36'd0;
  reg [35:0]  expected_2 = 36'd0;
  integer     twiddle_checks = 0;
  reg [63:0]  entry;

  always @(negedge clk) begin
    if (request_2) begin
      twiddle_checks = twiddle_checks + 1;
      if (twiddle !== expected_2) begin
        $display("FAIL twiddle n3 %0d: %h, expected %h", report_count_n3, twiddle, expected_2);
        errors = errors + 1;
      end
    end
    request_2 = request_1;
    expected_2 = expected_1;
    next_noise();
    twiddle_request = twiddle_checking & noise[0];
    twiddle_index = noise[12:8] % report_count_n3;
    entry = twiddles[table_line(report_count_n3, twiddle_index)];
    request_1 = twiddle_request;
    expected_1 = entry[35:0];
  end

  // Coefficient stream with random gaps
  integer position;

  task automatic send_coefficients(input integer count, input integer gap, input integer stop_after);
    integer sent;
    begin
      sent = 0;
      while (sent < count && sent != stop_after) begin
        @(negedge clk);
        next_noise();
        if ((noise[15:8] % 100) >= gap) begin
          coefficient_valid = 1'b1;
          coefficient = lines[position][35:0];
          position = position + 1;
          sent = sent + 1;
        end else begin
          coefficient_valid = 1'b0;
          coefficient = {noise, noise[3:0]};
        end
      end
      @(negedge clk);
      coefficient_valid = 1'b0;
    end
  endtask

  task automatic wait_for(input reg condition_bins, input [8*40-1:0] what);
    integer cycles;
    begin
      cycles = 0;
      while ((condition_bins ? !bins_ready : !committed) && cycles < TIMEOUT) begin
        @(negedge clk);
        cycles = cycles + 1;
      end
      if (cycles == TIMEOUT) begin
        $display("FAIL timeout waiting for %0s", what);
        errors = errors + 1;
      end
    end
  endtask

  // One report from its record
  integer  reports;
  integer  report;
  integer  start;
  integer  n3;
  integer  kept;
  integer  layers;
  integer  words;
  integer  free_delay;
  integer  gap;
  reg      reset_first;
  integer  address;
  reg [159:0] header;
  reg [159:0] kept_mask;

  task automatic play_report;
    begin
      start = position;
      header = lines[position];
      position = position + 1;
      n3 = header[4:0];
      layers = header[9:8] + 1;
      words = header[61:54];
      kept = header[65:62];
      free_delay = header[73:66];
      gap = header[81:74];
      reset_first = header[82];

      @(negedge clk);
      clear_buffer = 1'b1;
      report_free = free_delay == 0;
      report_begin = 1'b1;
      report_count_n3 = header[4:0];
      report_keep_m1 = header[7:5];
      report_layers_m1 = header[9:8];
      report_flags = header[21:10];
      report_strength = header[53:22];
      @(negedge clk);
      clear_buffer = 1'b0;
      report_begin = 1'b0;
      twiddle_checking = 1'b1;
      @(negedge clk);
      if (kept_count !== kept[3:0]) begin
        $display("FAIL report %0d: kept_count %0d, expected %0d", report, kept_count, kept);
        errors = errors + 1;
      end

      // First pass, cut short by a reset in the last report
      if (reset_first) begin
        send_coefficients(layers * n3 * 32, gap, layers * n3 * 16);
        twiddle_checking = 1'b0;
        repeat (2) @(negedge clk);
        reset_n = 1'b0;
        repeat (4) @(negedge clk);
        reset_n = 1'b1;
        repeat (3) @(negedge clk);
        if (bins_ready !== 1'b0 || report_write !== 1'b0 || report_commit !== 1'b0 || report_written !== 1'b0) begin
          fail("outputs after the reset");
        end
        position = start;
      end else begin
        send_coefficients(layers * n3 * 32, gap, -1);
        if (free_delay != 0) begin
          repeat (free_delay) @(negedge clk);
          if (bins_ready) begin
            fail("bins_ready while the buffer was not free");
          end
          report_free = 1'b1;
        end
        wait_for(1'b1, "bins_ready");
        twiddle_checking = 1'b0;
        // Layers at or above L keep the bins of an earlier report
        kept_mask = ~(160'd0) >> (160 - 40 * layers);
        if ((kept_bins & kept_mask) !== (lines[position] & kept_mask)) begin
          $display("FAIL report %0d: kept bins %h, expected %h", report, kept_bins, lines[position]);
          errors = errors + 1;
        end
        position = position + 1;

        // Second pass
        send_coefficients(layers * kept * 32, gap, -1);
        wait_for(1'b0, "report_commit");
        repeat (3) @(negedge clk);
        if (commit_count != 1 || written_pulses != 1 || committed_words != words || bins_ready) begin
          $display("FAIL report %0d: %0d commits, %0d report_written, %0d words (expected %0d), bins_ready %b",
                   report, commit_count, written_pulses, committed_words, words, bins_ready);
          errors = errors + 1;
        end
        for (address = 0; address < 256; address = address + 1) begin
          if (address < words + words % 2) begin
            if (written[address] != 1 || buffer[address] !== lines[position][31:0]) begin
              $display("FAIL report %0d word %0d: %h written %0d times, expected %h", report, address,
                       buffer[address], written[address], lines[position][31:0]);
              errors = errors + 1;
            end
            position = position + 1;
          end else if (written[address] != 0) begin
            $display("FAIL report %0d: word %0d written", report, address);
            errors = errors + 1;
          end
        end

        // The buffer is taken by the output for a while
        report_free = 1'b0;
        repeat (5) @(negedge clk);
        report_free = 1'b1;
      end
    end
  endtask

  integer index;
  integer table_errors;
  integer n;
  integer m;

  initial begin
    $readmemh("tests/cases/unit_compression/compressor.hex", lines);
    $readmemh("tests/cases/unit_compression/twiddle.hex", twiddles);

    repeat (4) @(negedge clk);
    reset_n = 1'b1;

    // Every twiddle, back to back
    table_errors = 0;
    for (n = 1; n < 20; n = n + 1) begin
      for (m = 0; m < n + 3; m = m + 1) begin
        @(negedge clk);
        if (m >= 3) begin
          entry = twiddles[table_line(n, m - 3)];
          if (table_twiddle !== entry[35:0] || entry[45:41] != n || entry[40:36] != m - 3) begin
            $display("FAIL table n3 %0d m %0d: %h, expected %h", n, m - 3, table_twiddle, entry[35:0]);
            table_errors = table_errors + 1;
          end
        end
        table_count = n;
        table_start = m == 0;
        table_request = (m >= 1) & (m <= n);
        table_index = m - 1;
      end
    end
    errors = errors + table_errors;

    reports = lines[0][31:0];
    position = 1;
    for (report = 0; report < reports; report = report + 1) begin
      play_report();
      if (reset_first) begin
        lines[start][82] = 1'b0;
        report = report - 1;
      end
    end

    if (twiddle_checks < 100) begin
      fail("too few twiddle checks");
    end
    if (errors != 0) begin
      $fatal(1, "COMPRESSOR FAIL, %0d errors", errors);
    end
    $display("COMPRESSOR PASS, %0d reports, 190 table entries, %0d twiddles at the port", reports,
             twiddle_checks);
    $finish;
  end

endmodule
