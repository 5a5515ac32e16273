// Covariance driver, report checker and stream link checks

// Longest waits for a beat to be taken and for the next report beat. A new
// report's first header waits for the previous report's tail, so the gap
// between two reports' beats is one report time (at most 309,657 cycles).
localparam int READY_WAIT_CYCLES = 150_000;
localparam int REPORT_WAIT_CYCLES = 340_000;

// Driver state
logic cov_mark_header = 1'b0;
logic cov_mark_start = 1'b0;
bit stream_abort = 1'b0;
int cov_gap_pct = 0;

// Report side
int rpt_stall_pct = 0;
bit rpt_hold_low = 1'b0;
bit hold_after_report = 1'b0;
int rpt_stall_left = 0;

// Checker state
int expect_lines [$];
int report_beat = 0;
longint last_rpt_cycle = 0;
bit measure_reports = 1'b0;
longint report_starts [$];
longint header_cycles [$];
longint report_cycles_last = -1;
longint report_cycles_max = 0;
int reports_measured = 0;
bit link_checks = 1'b0;
bit rpt_stalled = 1'b0;
bit cov_taken_last_edge = 1'b0;
logic [64:0] rpt_stalled_beat;
int rst_low_edges = 0;

// Idle cycles carry random data, so a port that samples without cov_valid is caught
task automatic cov_idle();
  #(DRIVE_NS);
  cov_valid = 1'b0;
  cov_data = random_beat();
  cov_last = random_below(4) == 0;
  cov_mark_header = 1'b0;
  cov_mark_start = 1'b0;
endtask

// One beat offered until accepted, or until an abort or time-out
task automatic cov_send(input logic [255:0] data, input logic last, input bit header, input bit start,
                        output bit sent);
  int waited = 0;
  sent = 1'b0;
  #(DRIVE_NS);
  cov_valid = 1'b1;
  cov_data = data;
  cov_last = last;
  cov_mark_header = header;
  cov_mark_start = start;
  forever begin
    @(posedge clk);
    if (cov_ready === 1'b1) begin
      sent = 1'b1;
      break;
    end
    if (stream_abort)
      break;
    waited++;
    if (waited == READY_WAIT_CYCLES) begin
      fail($sformatf("cov_ready stayed low for %0d cycles with a beat offered", waited));
      break;
    end
  end
endtask

task automatic cov_gap();
  int cycles;
  if (cov_gap_pct == 0 || random_below(100) >= cov_gap_pct)
    return;
  if (random_below(64) == 0)
    cycles = 100 + random_below(900);
  else
    cycles = 1 + random_below(6);
  cov_idle();
  repeat (cycles) @(posedge clk);
endtask

function automatic bit line_is_header(input int line, input int first);
  return line == first || case_input[line - 1][256] === 1'b1;
endfunction

// Plays input lines of the loaded case, one beat a cycle unless gaps are on
task automatic drive_lines(input int first, input int count, output bit complete);
  bit sent;
  bit header;
  bit start;
  complete = 1'b0;
  for (int line = first; line < first + count; line++) begin
    if (stream_abort) begin
      cov_idle();
      return;
    end
    cov_gap();
    header = line_is_header(line, first);
    start = header && case_input[line][7:0] == 8'hC5 && case_input[line][20:16] == 5'd0;
    cov_send(case_input[line][255:0], case_input[line][256], header, start, sent);
    if (!sent) begin
      cov_idle();
      return;
    end
  end
  cov_idle();
  complete = 1'b1;
endtask

task automatic expect_segment(input int segment);
  for (int line = segment_report_first(segment);
       line < segment_report_first(segment) + segment_report_count(segment); line++)
    expect_lines.push_back(line);
endtask

// Drop what a core reset cancels
task automatic expect_flush();
  expect_lines.delete();
  report_beat = 0;
  report_starts.delete();
  header_cycles.delete();
endtask

task automatic wait_reports();
  longint since;
  while (expect_lines.size() != 0) begin
    @(posedge clk);
    since = clk_cycle - last_rpt_cycle;
    if (since > REPORT_WAIT_CYCLES && clk_cycle > REPORT_WAIT_CYCLES) begin
      fail($sformatf("no report beat for %0d cycles, %0d beats still expected (next line %0d of %s)",
                     since, expect_lines.size(), expect_lines[0], case_name));
      expect_lines.delete();
    end
  end
endtask

// Report readiness
initial begin
  forever begin
    @(posedge clk);
    #(DRIVE_NS);
    if (rpt_hold_low) begin
      rpt_ready = 1'b0;
    end else if (rpt_stall_pct == 0) begin
      rpt_ready = 1'b1;
    end else if (rpt_stall_left > 0) begin
      rpt_ready = 1'b0;
      rpt_stall_left--;
    end else if (random_below(2000) == 0) begin
      rpt_stall_left = 200 + random_below(4000);
      rpt_ready = 1'b0;
    end else begin
      rpt_ready = random_below(100) >= rpt_stall_pct;
    end
  end
end

task automatic check_report_beat();
  int line;
  logic [64:0] expected;
  if (expect_lines.size() == 0) begin
    fail($sformatf("report beat %016h last %b with no report expected", rpt_data, rpt_last));
    return;
  end
  line = expect_lines.pop_front();
  expected = case_report[line][64:0];
  if ({rpt_last, rpt_data} !== expected)
    fail($sformatf("%s report.hex line %0d (report %0d beat %0d): got last %b data %016h, expected last %b data %016h",
                   case_name, line, reports_checked, report_beat, rpt_last, rpt_data, expected[64], expected[63:0]));
  report_beat++;
  if (expected[64] === 1'b1) begin
    report_beat = 0;
    reports_checked++;
  end
endtask

// Link rules at every clk edge
always @(posedge clk) begin
  if (rst_n === 1'b0)
    rst_low_edges++;
  else
    rst_low_edges = 0;
  if (rst_low_edges >= 2)
    link_checks = 1'b1;

  if (link_checks) begin
    if (rst_n === 1'b0) begin
      if (cov_ready !== 1'b0)
        fail("cov_ready not low while rst_n is asserted");
      if (rpt_valid !== 1'b0)
        fail("rpt_valid not low while rst_n is asserted");
    end else begin
      if ($isunknown(cov_ready))
        fail("cov_ready unknown");
      if ($isunknown(rpt_valid))
        fail("rpt_valid unknown");
    end

    // Covariance beats, never two in consecutive cycles
    if (cov_valid === 1'b1 && cov_ready === 1'b1) begin
      if (cov_taken_last_edge)
        fail("covariance beats taken in two consecutive cycles");
      cov_accepted++;
      if (cov_mark_header)
        header_cycles.push_back(clk_cycle);
      if (cov_mark_start)
        report_starts.push_back(clk_cycle);
    end

    // Report beats, held stable until accepted
    if (rpt_stalled && rst_n === 1'b1) begin
      if (rpt_valid !== 1'b1)
        fail("rpt_valid dropped before the beat was accepted");
      else if ({rpt_last, rpt_data} !== rpt_stalled_beat)
        fail($sformatf("report beat changed while stalled: %b %016h became %b %016h",
                       rpt_stalled_beat[64], rpt_stalled_beat[63:0], rpt_last, rpt_data));
    end
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1) begin
      rpt_accepted++;
      last_rpt_cycle = clk_cycle;
      check_report_beat();
      if (rpt_last === 1'b1 && measure_reports && report_starts.size() != 0) begin
        report_cycles_last = clk_cycle - report_starts.pop_front();
        if (report_cycles_last > report_cycles_max)
          report_cycles_max = report_cycles_last;
        reports_measured++;
      end

      // Close the link right behind a report's last beat, before the next report's first
      if (rpt_last === 1'b1 && hold_after_report) begin
        rpt_hold_low = 1'b1;
        hold_after_report = 1'b0;
      end
    end
    cov_taken_last_edge = cov_valid === 1'b1 && cov_ready === 1'b1;
    rpt_stalled = rst_n === 1'b1 && rpt_valid === 1'b1 && rpt_ready !== 1'b1;
    rpt_stalled_beat = {rpt_last, rpt_data};
  end
end

// The handshake outputs must fall with rst_n, before any clock edge
always @(negedge rst_n) begin
  #(0.05);
  if (link_checks && rst_n === 1'b0) begin
    if (cov_ready !== 1'b0)
      fail("cov_ready still high 50 ps after rst_n fell");
    if (rpt_valid !== 1'b0)
      fail("rpt_valid still high 50 ps after rst_n fell");
  end
end

// Bench-made subbands
function automatic logic [255:0] make_header(input logic [7:0] code, input int n, input int count,
                                             input bit first, input bit last);
  logic [255:0] beat = random_beat();
  beat[7:0] = code;
  beat[15:8] = 8'(random_below(8)) - 8'd4;
  beat[20:16] = 5'(n);
  beat[25:21] = 5'(count);
  beat[26] = first;
  beat[27] = last;
  return beat;
endfunction

// Offers a header and data beats; the beat numbered last_at (0 = header) carries cov_last.
// Returns 0 if a beat was refused for too long.
task automatic send_subband(input logic [255:0] header, input int beats, input int last_at, output bit sent);
  cov_gap();
  cov_send(header, last_at == 0, 1'b1, 1'b0, sent);
  for (int b = 1; b < beats && sent; b++) begin
    cov_gap();
    cov_send(random_beat(), b == last_at, 1'b0, 1'b0, sent);
  end
  cov_idle();
endtask
