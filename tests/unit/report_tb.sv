// Unit testbench of vt_report: ping-pong buffers, beat packing, backpressure and core reset
`timescale 1ns/1ps
module report_tb;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  always #1 clk = ~clk;

  wire        report_free;
  reg         report_write = 1'b0;
  reg  [7:0]  report_address = 8'd0;
  reg  [31:0] report_data = 32'd0;
  reg         report_commit = 1'b0;
  reg  [7:0]  report_words = 8'd0;
  wire        rpt_valid;
  reg         rpt_ready = 1'b0;
  wire [63:0] rpt_data;
  wire        rpt_last;
  wire        report_sent;
  wire        output_busy;

  vt_report dut (
    .clk (clk),
    .reset_n (reset_n),
    .port_reset_in_n (reset_n),
    .report_free (report_free),
    .report_write (report_write),
    .report_address (report_address),
    .report_data (report_data),
    .report_commit (report_commit),
    .report_words (report_words),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data (rpt_data),
    .rpt_last (rpt_last),
    .report_sent (report_sent),
    .status_output_busy (output_busy)
  );

  integer errors = 0;
  integer cycle = 0;

  task automatic fail(input string message);
    begin
      $display("ERROR at cycle %0d: %s", cycle, message);
      errors = errors + 1;
    end
  endtask

  function automatic [31:0] word_value(input integer report, input integer index);
    return (report * 32'h01000193) ^ (index * 32'h9E3779B9) ^ 32'h5A5A0000;
  endfunction

  // expected reports in commit order
  integer sent_reports [$];
  integer sent_words [$];
  integer ready_percent = 100;
  integer write_gap_percent = 0;

  // compressor stand-in: waits for a free buffer, writes word 0 first, then the rest in a
  // scrambled order, then commits
  task automatic write_report(input integer report, input integer words);
    integer order [$];
    integer k;
    integer pick;
    begin
      @(negedge clk);
      while (!report_free) @(negedge clk);
      for (k = 1; k < words; k = k + 1) begin
        order.push_back(k);
      end
      order.shuffle();
      order.push_front(0);
      for (k = 0; k < words; k = k + 1) begin
        while (($urandom % 100) < write_gap_percent) begin
          report_write <= 1'b0;
          @(negedge clk);
        end
        pick = order[k];
        report_write <= 1'b1;
        report_address <= pick[7:0];
        report_data <= word_value(report, pick);
        @(negedge clk);
      end
      report_write <= 1'b0;
      report_commit <= 1'b1;
      report_words <= words[7:0];
      sent_reports.push_back(report);
      sent_words.push_back(words);
      @(negedge clk);
      report_commit <= 1'b0;
      report_words <= 8'hXX;
    end
  endtask

  // receiver: checks every beat against the expected words
  integer beat_index = 0;
  integer reports_received = 0;
  integer sent_pulses = 0;
  integer current_report;
  integer current_words;
  reg     held_valid = 1'b0;
  reg [64:0] held_beat;
  reg [31:0] low_expected;
  reg [31:0] high_expected;

  always @(negedge clk) begin
    rpt_ready <= ($urandom % 100) < ready_percent;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (report_sent) begin
      sent_pulses = sent_pulses + 1;
    end
    if (reset_n && $isunknown({rpt_valid, rpt_last, report_free, report_sent, output_busy})) begin
      fail("unknown control output");
    end
    if (rpt_valid && $isunknown(rpt_data)) begin
      fail("unknown data on an offered beat");
    end
    if (reset_n) begin
      if (held_valid && !rpt_valid) begin
        fail("rpt_valid dropped before the beat was taken");
      end
      if (held_valid && rpt_valid && {rpt_last, rpt_data} != held_beat) begin
        fail("beat changed before it was taken");
      end
    end
    held_valid <= rpt_valid && !rpt_ready;
    held_beat <= {rpt_last, rpt_data};
    if (rpt_valid && rpt_ready) begin
      if (beat_index == 0) begin
        if (sent_reports.size() == 0) begin
          fail("beat with no report committed");
          current_report = -1;
          current_words = 2;
        end else begin
          current_report = sent_reports.pop_front();
          current_words = sent_words.pop_front();
        end
      end
      low_expected = word_value(current_report, 2 * beat_index);
      high_expected = (2 * beat_index + 1 < current_words) ? word_value(current_report, 2 * beat_index + 1) : 32'd0;
      if (rpt_data != {high_expected, low_expected}) begin
        fail($sformatf("report %0d beat %0d: %h, expected %h", current_report, beat_index, rpt_data, {high_expected, low_expected}));
      end
      if (rpt_last != (2 * beat_index + 2 >= current_words)) begin
        fail($sformatf("report %0d beat %0d: rpt_last %0d", current_report, beat_index, rpt_last));
      end
      if (rpt_last) begin
        beat_index = 0;
        reports_received = reports_received + 1;
      end else begin
        beat_index = beat_index + 1;
      end
    end
  end

  task automatic wait_idle(input integer limit);
    integer waited;
    begin
      waited = 0;
      while ((sent_reports.size() > 0 || output_busy) && waited < limit) begin
        @(posedge clk);
        waited = waited + 1;
      end
      if (waited >= limit) begin
        fail("reports not drained");
      end
    end
  endtask

  integer start_cycle;
  integer overlap_seen = 0;

  always @(posedge clk) begin
    if (report_write && rpt_valid) begin
      overlap_seen <= 1;
    end
  end

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    if (!report_free || output_busy) begin
      fail("buffers not empty after reset");
    end

    // one full-size report at full rate
    write_report(1, 234);
    start_cycle = cycle;
    wait_idle(2000);
    $display("234 words drained in %0d cycles after the commit", cycle - start_cycle);

    // ping-pong: back-to-back reports of every parity with backpressure
    ready_percent = 60;
    write_gap_percent = 10;
    fork
      begin
        write_report(2, 11);
        write_report(3, 12);
        write_report(4, 234);
        write_report(5, 1);
        write_report(6, 2);
        write_report(7, 101);
        write_report(8, 66);
      end
    join
    wait_idle(5000);
    if (overlap_seen == 0) begin
      fail("compressor never wrote while a report was being sent");
    end

    // receiver stalls for a long time with both buffers full
    ready_percent = 0;
    write_report(9, 40);
    write_report(10, 41);
    repeat (30) @(negedge clk);
    if (report_free) begin
      fail("report_free high with both buffers full");
    end
    ready_percent = 100;
    wait_idle(2000);

    // core reset in the middle of a report empties both buffers
    ready_percent = 30;
    write_report(11, 200);
    write_report(12, 200);
    repeat (60) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b0;
    #0.1;
    if (rpt_valid) begin
      fail("rpt_valid high while reset is asserted");
    end
    repeat (4) @(posedge clk);
    sent_reports.delete();
    sent_words.delete();
    beat_index = 0;
    @(negedge clk);
    reset_n = 1'b1;
    #0.1;
    if (!report_free || output_busy || rpt_valid) begin
      fail("buffers not empty after a core reset");
    end
    repeat (20) @(posedge clk);
    if (rpt_valid) begin
      fail("beat offered after a core reset with nothing committed");
    end
    ready_percent = 100;
    write_report(13, 7);
    wait_idle(1000);
    repeat (3) @(posedge clk);

    if (sent_pulses != reports_received) begin
      fail($sformatf("report_sent pulses %0d, reports %0d", sent_pulses, reports_received));
    end
    $display("reports %0d", reports_received);
    if (errors == 0) begin
      $display("UNIT PASS report");
    end else begin
      $display("UNIT FAIL report (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL report: watchdog");
    $finish;
  end

endmodule
