// Resets, segment playback and the runs

bit core_fresh = 1'b0;
logic [11:0] last_register = REG_COLD_SEED_COUNT;
int malformed_extra = 0;
longint core_rise_hclk = -1;
longint core_rise_clk = 0;

// Resets
task automatic power_up();
  rst_n = 1'b0;
  hresetn = 1'b0;
  cov_idle();
  ahb_idle();
  repeat (8) @(posedge hclk);
  #(0.1 + random_below(2000) / 1000.0);
  hresetn = 1'b1;
  repeat (5) @(posedge clk);
  #(0.1 + random_below(700) / 1000.0);
  rst_n = 1'b1;
  core_fresh = 1'b1;
  malformed_extra = 0;
  config_written = CONFIG_DEFAULT;
  wait_core_ready();
endtask

// A core register read after a core reset alone gets ERROR up to the third
// hclk edge after rst_n rises and OKAY from the eighth on
task automatic core_read(input logic [11:0] address, output logic [31:0] data, output int status);
  longint edge_number;
  ahb_transfer(1'b0, address, 32'h0, 3'd2, data, status);
  if (core_rise_hclk < 0 || rst_n !== 1'b1)
    return;
  edge_number = last_address_edge + 1 - core_rise_hclk;
  if (edge_number >= 1 && edge_number <= 3 && status != AHB_ERROR)
    fail($sformatf("read of %s taken at hclk edge %0d after rst_n rose: expected ERROR", reg_name(address), edge_number));
  if (edge_number >= 8 && status != AHB_OKAY)
    fail($sformatf("read of %s taken at hclk edge %0d after rst_n rose: expected OKAY", reg_name(address), edge_number));
endtask

task automatic wait_core_ready();
  logic [31:0] data;
  int status;
  for (int tries = 0; tries < ready_polls; tries++) begin
    core_read(REG_REPORT_COUNT, data, status);
    if (status == AHB_OKAY)
      return;
    if (status != AHB_ERROR)
      break;
  end
  fail("core registers still answer ERROR long after rst_n was released");
endtask

// rst_n alone, asserted between clk edges and released just after one
task automatic core_reset(input int cycles);
  @(negedge clk);
  #(random_below(300) / 1000.0);
  rst_n = 1'b0;
  stream_abort = 1'b1;
  expect_flush();
  repeat (cycles) @(posedge clk);
  wait_driver();
  stream_abort = 1'b0;
  #(0.1);
  rst_n = 1'b1;
  core_rise_hclk = hclk_cycle;
  core_rise_clk = clk_cycle;
  core_fresh = 1'b1;
  malformed_extra = 0;
  wait_core_ready();
endtask

task automatic expect_irq_within(input int edges, input string what);
  for (int i = 0; i < edges; i++) begin
    @(posedge hclk);
    if (irq === 1'b1)
      return;
  end
  fail($sformatf("irq not raised within %0d hclk cycles of %s", edges, what));
endtask

task automatic expect_irq_low(input string what);
  repeat (2) @(posedge hclk);
  #(0.1);
  if (irq !== 1'b0)
    fail($sformatf("irq high %s", what));
endtask

// A transfer left running, to be in flight across a reset. Returns with
// the address phase on the bus, to be taken at the next hclk edge.
logic [31:0] side_rdata;
int side_status;

task automatic side_transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata);
  ahb_start(write, address, wdata, 3'd2);
  #(0.1);
endtask

task automatic wait_side(input string what);
  for (int i = 0; i < 2 * AHB_WAIT_LIMIT && ahb_go; i++)
    @(posedge hclk);
  if (ahb_go)
    fail($sformatf("%s never completed", what));
  ahb_finish(side_rdata, side_status);
endtask

// Segment playback, by a process of its own so that the caller can go on
int driver_first = 0;
int driver_count = 0;
bit driver_request = 1'b0;
bit driver_busy = 1'b0;
bit driver_complete = 1'b0;

initial begin
  bit complete;
  forever begin
    @(posedge clk);
    if (driver_request) begin
      driver_request = 1'b0;
      drive_lines(driver_first, driver_count, complete);
      driver_complete = complete;
      driver_busy = 1'b0;
    end
  end
end

task automatic start_driver(input int first, input int count);
  driver_first = first;
  driver_count = count;
  driver_complete = 1'b0;
  driver_busy = 1'b1;
  driver_request = 1'b1;
endtask

task automatic wait_driver();
  while (driver_busy)
    @(posedge clk);
endtask

task automatic wait_clk_until_headers(input int count);
  for (int i = 0; i < REPORT_WAIT_CYCLES && header_cycles.size() < count; i++)
    @(posedge clk);
  if (header_cycles.size() < count)
    fail($sformatf("only %0d subband headers taken, waiting for %0d", header_cycles.size(), count));
endtask

task automatic wait_clk_until_report_beats(input int beats);
  for (int i = 0; i < REPORT_WAIT_CYCLES && report_beat < beats; i++)
    @(posedge clk);
  if (report_beat < beats)
    fail($sformatf("report did not reach beat %0d", beats));
endtask

task automatic begin_segment(input int segment);
  if (!segment_warm(segment) && !core_fresh)
    core_reset(20 + random_below(40));
  core_fresh = 1'b0;
  set_config(segment_config(segment));
  expect_segment(segment);
  start_driver(segment_input_first(segment), segment_input_count(segment));
endtask

task automatic play_segment(input int segment, input bit drain);
  begin_segment(segment);
  wait_driver();
  if (drain)
    wait_reports();
endtask

// The first report of a cold segment alone, after a reset that cut the
// segment before
task automatic play_first_report(input int segment);
  int inputs = 67 * int'(case_input[segment_input_first(segment)][25:21]);
  int line = segment_report_first(segment);
  set_config(segment_config(segment));
  core_fresh = 1'b0;
  do begin
    expect_lines.push_back(line);
    line++;
  end while (case_report[line - 1][64] !== 1'b1);
  start_driver(segment_input_first(segment), inputs);
  wait_driver();
  wait_reports();
  reg_expect(REG_REPORT_COUNT, 32'h1, "after the first report of a cold segment");
endtask

task automatic check_counters(input int segment);
  string where = $sformatf("after segment %0d of %s", segment, case_name);
  repeat (64) @(posedge clk);
  reg_expect(REG_REPORT_COUNT, segment_counter(segment, 0), where);
  reg_expect(REG_CROSSING_COUNT, segment_counter(segment, 1), where);
  reg_expect(REG_MALFORMED_COUNT, segment_counter(segment, 2) + malformed_extra, where);
  reg_expect(REG_WEAK_REF_COUNT, segment_counter(segment, 3), where);
  reg_expect(REG_COLD_SEED_COUNT, segment_counter(segment, 4), where);
  reg_expect(REG_STATUS, 32'h2, {where, ", idle with the configuration landed"});
endtask

task automatic check_report_cycles();
  if (reports_measured == 0) begin
    fail("no report was measured");
    return;
  end
  reg_expect(REG_REPORT_CYCLES, 32'(report_cycles_last), "against the bench's count of the last report");
endtask

task automatic play_case(input string name);
  load_case(name);
  for (int s = 0; s < case_segments; s++) begin
    play_segment(s, 1'b1);
    check_counters(s);
  end
endtask

// Two back-to-back 19-subband reports at full rate
task automatic run_workload();
  logic [31:0] subband_cycles;
  logic [31:0] report_cycles;
  longint interval;
  longint interval_max = 0;
  power_up();
  load_case("workload");
  measure_reports = 1'b1;
  begin_segment(0);
  wait_clk_until_headers(4);
  reg_expect(REG_STATUS, 32'h3, "with report 0 open and no report waiting");
  wait_driver();
  wait_reports();
  check_counters(0);

  // The header-to-header time of subbands 1 to 18 bounds the longest subband
  for (int i = 1; i + 1 < header_cycles.size(); i++) begin
    if (i % 19 == 0 || (i + 1) % 19 == 0)
      continue;
    interval = header_cycles[i + 1] - header_cycles[i];
    if (interval > interval_max)
      interval_max = interval;
  end
  reg_read(REG_SUBBAND_CYCLES, subband_cycles);
  reg_read(REG_REPORT_CYCLES, report_cycles);
  $display("FIGURE subband_cycles %0d", subband_cycles);
  $display("FIGURE report_cycles %0d", report_cycles_max);
  note($sformatf("reports measured %0d, last %0d cycles, REPORT_CYCLES %0d, longest subband interval %0d",
                 reports_measured, report_cycles_last, report_cycles, interval_max));
  if (reports_measured != 2)
    fail($sformatf("%0d reports measured, expected 2", reports_measured));
  if (report_cycles !== 32'(report_cycles_last))
    fail($sformatf("REPORT_CYCLES %0d, the bench counted %0d", report_cycles, report_cycles_last));
  if (subband_cycles == 0 || 64'(subband_cycles) > interval_max + 1000 || 2 * 64'(subband_cycles) < interval_max)
    fail($sformatf("SUBBAND_CYCLES %0d does not fit the subband interval of %0d cycles", subband_cycles, interval_max));
endtask

// Back-to-back short reports at full rate, with each configuration change
// landing while the last report of the segment before is still computed
task automatic run_buffers();
  logic [31:0] enabled;
  int headers;
  power_up();
  measure_reports = 1'b1;
  load_case("short");
  play_segment(0, 1'b0);
  begin_segment(1);

  // ENABLE = 0 landing while the second report of segment 1 is open: that
  // report finishes and is sent, and the third report's header waits
  enabled = segment_config(1);
  headers = header_cycles.size() + 3;
  wait_clk_until_headers(headers);
  set_config(enabled & ~32'h100);
  for (int i = 0; i < REPORT_WAIT_CYCLES && reports_checked < segment_reports(0) + 2; i++)
    @(posedge clk);
  headers = header_cycles.size();
  repeat (3000) @(posedge clk);
  if (header_cycles.size() != headers)
    fail("a subband 0 header was taken with ENABLE clear");
  if (reports_checked != segment_reports(0) + 2)
    fail($sformatf("%0d reports sent with ENABLE clear, expected %0d", reports_checked, segment_reports(0) + 2));
  set_config(enabled);
  wait_driver();
  for (int s = 2; s < case_segments; s++)
    play_segment(s, 1'b0);
  wait_reports();
  check_counters(case_segments - 1);
  check_report_cycles();
  stalled_report_time(50);
endtask

// REPORT_CYCLES of the first of three reports held up by a stalled link.
// Reports 0 and 1 wait in the report buffers, report 2's subband is taken,
// and after release_cycles the link opens for report 0 alone. Soon after the
// subband is taken, report 2 is still computed; much later it waits in its
// tail. Either way REPORT_CYCLES must give report 0's own time.
task automatic stalled_report_time(input int release_cycles);
  logic [31:0] cycles;
  longint accepted;
  int sent;
  rpt_hold_low = 1'b1;
  begin_segment(0);
  accepted = cov_accepted;
  sent = reports_checked;
  for (int i = 0; i < REPORT_WAIT_CYCLES && cov_accepted < accepted + 3 * 67; i++)
    @(posedge clk);
  if (cov_accepted < accepted + 3 * 67)
    fail("the third report's subband was not taken with two reports waiting");
  repeat (release_cycles) @(posedge clk);
  if (reports_checked != sent || header_cycles.size() != 3)
    fail($sformatf("%0d reports sent and %0d headers taken during the stall, expected none and 3",
                   reports_checked - sent, header_cycles.size()));
  hold_after_report = 1'b1;
  rpt_hold_low = 1'b0;
  for (int i = 0; i < REPORT_WAIT_CYCLES && reports_checked == sent; i++)
    @(posedge clk);
  reg_read(REG_REPORT_CYCLES, cycles);
  note($sformatf("link opened %0d cycles after the third report's subband: REPORT_CYCLES %0d, the bench counted %0d",
                 release_cycles, cycles, report_cycles_last));
  if (cycles !== 32'(report_cycles_last))
    fail($sformatf("REPORT_CYCLES %0d for the first of three stalled reports (link opened %0d cycles after the third report's subband), the bench counted %0d",
                   cycles, release_cycles, report_cycles_last));
  rpt_hold_low = 1'b0;
  wait_driver();
  wait_reports();
  check_counters(0);
endtask

// The same stall held until the third report waits in its tail and the
// fourth report's header is held
task automatic run_report_stall();
  power_up();
  measure_reports = 1'b1;
  load_case("short");
  stalled_report_time(20_000);
  check_report_cycles();
endtask

// Random gaps and backpressure, with one report stall long enough that two
// reports fill the buffers, a third waits in the compressor and the fourth
// report's subband 0 header is held on the covariance link
task automatic run_gaps();
  logic [31:0] status_word;
  longint accepted;
  power_up();
  measure_reports = 1'b1;
  cov_gap_pct = 30;
  rpt_stall_pct = 35;
  load_case("short");
  begin_segment(0);
  for (int i = 0; i < REPORT_WAIT_CYCLES && rpt_valid !== 1'b1; i++)
    @(posedge clk);
  rpt_hold_low = 1'b1;
  repeat (30) @(posedge clk);
  reg_read(REG_STATUS, status_word);
  if (status_word[2] !== 1'b1)
    fail($sformatf("STATUS %h: OUTPUT_BUSY not set while a report waits", status_word));
  repeat (20_000) @(posedge clk);
  accepted = cov_accepted;
  repeat (5_000) @(posedge clk);
  if (!driver_busy || cov_accepted != accepted)
    fail("covariance link still taking beats during a long report stall");
  rpt_hold_low = 1'b0;
  wait_driver();
  wait_reports();
  check_counters(0);
  check_report_cycles();
endtask

// rst_n alone in mid-traffic
task automatic run_reset_core();
  logic [31:0] data;
  logic [31:0] next_config;
  int status;
  real header_ns;
  longint report_lead;
  power_up();
  load_case("short");
  next_config = segment_config(0);
  reg_write(REG_IRQ_ENABLE, 32'h4);
  clear_irq_status();
  reg_expect(REG_IRQ_STATUS, 32'h0, "after clearing");
  begin_segment(0);

  // Reset while report 0 waits on the report link and report 1's
  // covariance is offered. A CONFIG write of the segment's value waits for
  // the acknowledge of one with ENABLE clear, which lands in the core, so
  // the segment after the reset works only if the waiting value is resent.
  wait_clk_until_report_beats(1);
  report_lead = clk_cycle - header_cycles[0];
  wait_clk_until_report_beats(2);
  rpt_hold_low = 1'b1;
  while (cov_valid !== 1'b1 && driver_busy)
    @(posedge clk);
  reg_write(REG_CONFIG, 32'h0000_0011);
  side_transfer(1'b1, REG_CONFIG, next_config);
  @(posedge hclk);
  @(negedge clk);
  #(random_below(300) / 1000.0);
  note($sformatf("rst_n falls with cov_valid %b rpt_valid %b, CONFIG write hreadyout %b",
                 cov_valid, rpt_valid, ahb_hreadyout));
  if (rpt_valid !== 1'b1)
    fail("no report beat waiting when rst_n falls, so the run misses its case");
  rst_n = 1'b0;
  stream_abort = 1'b1;
  expect_flush();
  expect_irq_within(5, "rst_n falling");
  rpt_hold_low = 1'b0;
  wait_side("CONFIG write in flight across rst_n");
  if (side_status != AHB_OKAY)
    fail("CONFIG write in flight across rst_n did not complete OKAY");
  config_written = next_config;
  wait_driver();
  stream_abort = 1'b0;

  // The bus keeps answering while the core is in reset
  reg_expect(REG_ID, ID_VALUE, "with the core in reset");
  reg_expect(REG_CONFIG, next_config & CONFIG_MASK, "with the core in reset");
  reg_expect(REG_IRQ_ENABLE, 32'h4, "with the core in reset");
  reg_expect(REG_IRQ_STATUS, 32'h4, "with the core in reset");
  reg_write(REG_IRQ_STATUS, 32'h4);
  reg_expect(REG_IRQ_STATUS, 32'h4, "cleared while the core is still in reset");
  for (logic [11:0] address = REG_STATUS; address <= last_register; address += 4)
    expect_error(1'b0, address, 3'd2, "core register with the core in reset");
  expect_error(1'b1, REG_REPORT_COUNT, 3'd2, "write to a core register in reset");
  reg_write(REG_CONFIG, next_config);
  if (last_waits != 1)
    fail($sformatf("CONFIG write with the core in reset took %0d wait states, expected 1", last_waits));

  // The segment starts again cold, its header offered while rst_n is low,
  // so that it is on the link at the first clk edge after the release
  expect_segment(0);
  start_driver(segment_input_first(0), segment_input_count(0));
  repeat (20) @(posedge clk);
  @(posedge clk);
  #(0.1);
  rst_n = 1'b1;
  core_rise_hclk = hclk_cycle;
  core_rise_clk = clk_cycle;
  core_fresh = 1'b0;
  malformed_extra = 0;

  // A core register read at the first hclk edge after the release gets ERROR
  core_read(REG_REPORT_COUNT, data, status);
  if (status != AHB_ERROR)
    fail("core register read at the first hclk edge after rst_n rose was not answered ERROR");
  wait_core_ready();
  reg_expect(REG_REPORT_COUNT, 32'h0, "after rst_n");
  reg_expect(REG_MALFORMED_COUNT, 32'h0, "after rst_n");
  reg_expect(REG_REPORT_CYCLES, 32'h0, "after rst_n");
  reg_expect(REG_SUBBAND_CYCLES, 32'h0, "after rst_n");
  reg_write(REG_IRQ_STATUS, 32'h4);
  reg_expect(REG_IRQ_STATUS, 32'h0, "after clearing CORE_RESET");
  expect_irq_low("after CORE_RESET was cleared");

  // The waiting header is taken once the configuration has landed
  if (header_cycles.size() == 0) begin
    fail("subband 0 header not taken after rst_n rose");
  end else begin
    header_ns = (header_cycles[0] - core_rise_clk) * period_ns;
    if (header_ns > 32 * 2.5 + 2 * period_ns)
      fail($sformatf("subband 0 header taken %.1f ns after rst_n rose, more than 32 hclk cycles", header_ns));
  end

  wait_driver();
  wait_reports();
  check_counters(0);

  // Short pulses early in a report and late in it, each
  // followed by a cold segment
  header_cycles.delete();
  start_driver(segment_input_first(0), segment_input_count(0));
  wait_clk_until_headers(1);
  repeat (2000) @(posedge clk);
  core_reset(5);
  play_first_report(0);
  header_cycles.delete();
  start_driver(segment_input_first(0), segment_input_count(0));
  wait_clk_until_headers(1);
  repeat (report_lead * 4 / 5) @(posedge clk);
  core_reset(6);
  play_first_report(0);
endtask

// hresetn alone in mid-traffic
task automatic run_reset_bus();
  logic [31:0] data;
  int status;
  power_up();
  load_case("short");
  reg_write(REG_IRQ_ENABLE, 32'h5);
  begin_segment(0);

  // First reset while report 0 is computed, with a CONFIG write waiting
  // for the acknowledge of one that lands in the core; neither may govern
  // report 1
  wait_clk_until_headers(1);
  repeat (1000) @(posedge clk);
  reg_write(REG_CONFIG, 32'h0000_0124);
  side_transfer(1'b1, REG_CONFIG, 32'h0000_0111);
  @(posedge hclk);
  #(0.3 + random_below(1500) / 1000.0);
  note($sformatf("hresetn falls with a CONFIG write in its data phase, hreadyout %b", ahb_hreadyout));
  hresetn = 1'b0;
  @(posedge hclk);
  @(posedge hclk);

  // An address phase offered while hresetn is low is ignored
  ahb_address(1'b1, REG_IRQ_ENABLE, 3'd2);
  repeat (3) @(posedge hclk);
  #(DRIVE_NS);
  ahb_hwdata = 32'h2;
  repeat (10) @(posedge hclk);

  // A CONFIG write at the first edge after the release is held, then
  // performed before the resend, so it governs report 1, whose header waits
  // for the resend
  #(0.2);
  hresetn = 1'b1;
  ahb_transfer(1'b1, REG_CONFIG, segment_config(0), 3'd2, data, status);
  if (status != AHB_OKAY)
    fail("CONFIG write at the first hclk edge after hresetn was not answered OKAY");
  config_written = segment_config(0);
  reg_expect(REG_CONFIG, segment_config(0), "written at the first hclk edge after hresetn");
  reg_expect(REG_IRQ_ENABLE, 32'h0, "after hresetn");
  reg_expect(REG_IRQ_STATUS, 32'h0, "after hresetn alone");
  reg_expect(REG_ID, ID_VALUE, "after hresetn");
  reg_expect(REG_REPORT_COUNT, 32'h0, "during the first report, after hresetn");

  // Second reset while the last report waits on a stalled link, with a
  // core register read in flight whose late answer must be ignored
  for (int i = 0; i < REPORT_WAIT_CYCLES && !(reports_checked >= 3 && report_beat >= 2); i++)
    @(posedge clk);
  rpt_hold_low = 1'b1;
  repeat (20) @(posedge clk);
  side_transfer(1'b0, REG_COLD_SEED_COUNT, 32'h0);
  @(posedge hclk);
  #(0.2 + random_below(1500) / 1000.0);
  hresetn = 1'b0;
  wait_side("core register read cut by hresetn");
  repeat (6) @(posedge hclk);
  #(0.2);
  hresetn = 1'b1;
  core_read(REG_REPORT_COUNT, data, status);
  if (status != AHB_OKAY || data !== 32'(reports_checked))
    fail($sformatf("REPORT_COUNT read at the first hclk edge after hresetn: %s %h, %0d reports sent",
                   status == AHB_OKAY ? "OKAY" : "not OKAY", data, reports_checked));
  reg_expect(REG_CONFIG, CONFIG_DEFAULT, "after the second hresetn");
  config_written = CONFIG_DEFAULT;
  reg_expect(REG_IRQ_ENABLE, 32'h0, "after the second hresetn");
  reg_write(REG_IRQ_ENABLE, 32'h1);
  rpt_hold_low = 1'b0;
  wait_driver();
  wait_reports();
  check_counters(0);
  reg_expect(REG_IRQ_STATUS, 32'h1, "after the last report");
  if (irq !== 1'b1)
    fail("irq not raised by REPORT_DONE while enabled");

  // A third reset with an address phase offered just before it falls,
  // which the first edge of the reset must not take
  ahb_address(1'b1, REG_IRQ_ENABLE, 3'd2);
  ahb_hwdata = 32'h6;
  #(0.3);
  hresetn = 1'b0;
  @(posedge hclk);
  ahb_idle();
  repeat (6) @(posedge hclk);
  #(0.2);
  hresetn = 1'b1;

  // A read at the first edge after the release waits out the internal reset
  ahb_transfer(1'b0, REG_IRQ_ENABLE, 32'h0, 3'd2, data, status);
  if (status != AHB_OKAY || data !== 32'h0)
    fail($sformatf("IRQ_ENABLE %h (%s) after a write offered as hresetn fell", data,
                   status == AHB_OKAY ? "OKAY" : "not OKAY"));
  wait_config_landed();
endtask

// Bench-made malformed subbands, each taken with no report open
task automatic inject_malformed(input int kind);
  logic [255:0] header;
  int beats = 67;
  int last_at = 66;
  bit sent;
  case (kind)
    0: header = make_header(8'hC4, 0, 1, 1'b1, 1'b1);
    1: begin header = make_header(8'h5C, 0, 1, 1'b1, 1'b1); beats = 1; last_at = 0; end
    2: header = make_header(8'hC5, 0, 0, 1'b1, 1'b1);
    3: header = make_header(8'hC5, 0, 20, 1'b1, 1'b0);
    4: header = make_header(8'hC5, 0, 31, 1'b1, 1'b0);
    5: header = make_header(8'hC5, 3, 3, 1'b0, 1'b0);
    6: header = make_header(8'hC5, 0, 2, 1'b0, 1'b0);
    7: header = make_header(8'hC5, 0, 1, 1'b1, 1'b0);
    8: header = make_header(8'hC5, 0, 3, 1'b1, 1'b1);
    9: header = make_header(8'hC5, 1, 3, 1'b0, 1'b0);
    10: begin header = make_header(8'hC5, 0, 1, 1'b1, 1'b1); beats = 1; last_at = 0; end
    11: begin header = make_header(8'hC5, 0, 2, 1'b1, 1'b0); beats = 42; last_at = 41; end
    default: begin header = make_header(8'hC5, 0, 1, 1'b1, 1'b1); beats = 71; last_at = 70; end
  endcase
  send_subband(header, beats, last_at, sent);
  if (!sent)
    fail($sformatf("malformed subband of kind %0d was not taken", kind));
  malformed_extra++;
endtask

int unsigned malformed_kinds = 13;

task automatic run_malformed();
  power_up();
  reg_write(REG_IRQ_ENABLE, 32'h2);
  clear_irq_status();
  cov_gap_pct = 10;
  for (int kind = 0; kind < malformed_kinds; kind++) begin
    inject_malformed(kind);
    expect_irq_within(18, $sformatf("malformed subband of kind %0d", kind));
    reg_expect(REG_MALFORMED_COUNT, 32'(malformed_extra), $sformatf("after malformed kind %0d", kind));
    reg_expect(REG_IRQ_STATUS, 32'h2, $sformatf("after malformed kind %0d", kind));
    clear_irq_status();
    expect_irq_low("after MALFORMED was cleared");
  end
  cov_gap_pct = 0;
  reg_expect(REG_REPORT_COUNT, 32'h0, "after malformed subbands alone");
  reg_expect(REG_COLD_SEED_COUNT, 32'h0, "after malformed subbands alone");
  reg_expect(REG_STATUS, 32'h2, "after malformed subbands alone");
  play_case("malformed");
endtask

// Whole register map
task automatic run_registers();
  logic [31:0] data;
  logic [31:0] pattern;
  logic [11:0] address;
  int status;
  longint accepted;
  bit sent;
  power_up();

  // Reset values; CORE_RESET may be set, since the core left reset last
  reg_expect(REG_ID, ID_VALUE, "at reset");
  reg_expect(REG_CONFIG, CONFIG_DEFAULT, "at reset");
  reg_expect(REG_IRQ_ENABLE, 32'h0, "at reset");
  reg_read(REG_IRQ_STATUS, data);
  if (data[1:0] !== 2'b00 || data[31:3] !== '0)
    fail($sformatf("IRQ_STATUS %h at reset", data));
  wait_config_landed();
  reg_expect(REG_STATUS, 32'h2, "at reset");
  for (address = REG_REPORT_COUNT; address <= last_register; address += 4)
    reg_expect(address, 32'h0, "at reset");
  if (irq !== 1'b0)
    fail("irq high at reset");
  clear_irq_status();
  reg_expect(REG_IRQ_STATUS, 32'h0, "after clearing");

  // Read and write
  for (int i = 0; i < patterns; i++) begin
    pattern = i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : random_word();
    reg_write(REG_CONFIG, pattern);
    reg_expect(REG_CONFIG, pattern & CONFIG_MASK, $sformatf("at once after writing %h", pattern));
    pattern = random_word();
    reg_write(REG_IRQ_ENABLE, pattern);
    reg_expect(REG_IRQ_ENABLE, pattern & IRQ_MASK, $sformatf("after writing %h", pattern));
    wait_config_landed();
  end
  reg_write(REG_IRQ_ENABLE, 32'h0);

  // A second CONFIG write waits for the first one's acknowledge
  reg_write(REG_CONFIG, 32'h0000_0025);
  if (last_waits != 1)
    fail($sformatf("CONFIG write with no transfer outstanding took %0d wait states, expected 1", last_waits));
  reg_write(REG_CONFIG, CONFIG_DEFAULT);
  if (last_waits <= 1)
    fail($sformatf("CONFIG write during an outstanding transfer took %0d wait states", last_waits));
  reg_expect(REG_CONFIG, CONFIG_DEFAULT, "after two CONFIG writes");
  wait_config_landed();

  // Errors have no effect
  reg_write(REG_IRQ_ENABLE, 32'h5);
  expect_error(1'b1, REG_ID, 3'd2, "read-only");
  for (address = REG_STATUS; address <= last_register; address += 4)
    expect_error(1'b1, address, 3'd2, "read-only");
  for (int size = 0; size < size_codes; size++) begin
    if (size == 2)
      continue;
    expect_error(1'b1, REG_IRQ_ENABLE, 3'(size), "size");
    expect_error(1'b1, REG_CONFIG, 3'(size), "size");
    expect_error(1'b0, REG_CONFIG, 3'(size), "size");
    expect_error(1'b0, REG_REPORT_COUNT, 3'(size), "size");
  end
  for (int offset = 1; offset < offsets; offset++) begin
    expect_error(1'b1, REG_IRQ_ENABLE + 12'(offset), 3'd2, "misaligned");
    expect_error(1'b0, REG_CONFIG + 12'(offset), 3'd2, "misaligned");
    expect_error(1'b1, REG_CONFIG + 12'(offset), 3'd0, "misaligned byte");
    expect_error(1'b0, REG_STATUS + 12'(offset), 3'd2, "misaligned");
  end
  for (int i = 0; i < unmapped_addresses; i++) begin
    address = i == 0 ? 12'h030 : i == 1 ? 12'h034 : i == 2 ? 12'h03C : i == 3 ? 12'h040 :
              i == 4 ? 12'h104 : i == 5 ? 12'h800 : i == 6 ? 12'hFFC : i == 7 ? 12'h430 :
              {random_word() % 12'hFCF + 12'h030} & 12'hFFC;
    expect_error(1'b0, address, 3'd2, "unmapped");
    expect_error(1'b1, address, 3'd2, "unmapped");
  end
  reg_expect(REG_IRQ_ENABLE, 32'h5, "after refused writes");
  reg_expect(REG_CONFIG, CONFIG_DEFAULT, "after refused writes");
  reg_expect(REG_ID, ID_VALUE, "after a refused write");
  reg_expect(REG_STATUS, 32'h2, "after refused writes");

  // A transfer that selects another slave
  ahb_address(1'b1, REG_IRQ_ENABLE, 3'd2);
  ahb_hsel = 1'b0;
  @(posedge hclk);
  ahb_idle();
  ahb_hsel = 1'b0;
  ahb_hwdata = 32'h2;
  @(posedge hclk);
  reg_expect(REG_IRQ_ENABLE, 32'h5, "after a write to another slave");

  // The address phase waits out another slave's wait states with random
  // write data on the bus, so a slave that samples it early stores garbage
  ahb_address(1'b1, REG_IRQ_ENABLE, 3'd2);
  other_slave_wait = 1'b1;
  for (int i = 0; i < held_cycles; i++) begin
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1)
      fail("hreadyout low while another slave holds the bus");
    #(DRIVE_NS);
    ahb_hwdata = random_word() | 32'h1;
  end
  other_slave_wait = 1'b0;
  @(posedge hclk);
  ahb_idle();
  ahb_hwdata = 32'h6;
  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  if (ahb_hresp !== 1'b0)
    fail("write held by another slave's wait state got ERROR");
  reg_expect(REG_IRQ_ENABLE, 32'h6, "after an address phase held by another slave's wait state");

  // A burst: pipelined write then read of the same register, then reads,
  // the later transfers marked SEQ
  ahb_address(1'b1, REG_IRQ_ENABLE, 3'd2);
  @(posedge hclk);
  ahb_address(1'b0, REG_IRQ_ENABLE, 3'd2, 2'b11);
  ahb_hwdata = 32'h3;
  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  if (ahb_hresp !== 1'b0)
    fail("pipelined write got ERROR");
  ahb_address(1'b0, REG_ID, 3'd2, 2'b11);
  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  if (ahb_hresp !== 1'b0 || ahb_hrdata !== 32'h3)
    fail($sformatf("pipelined read after write returned %h resp %b, expected 3", ahb_hrdata, ahb_hresp));
  ahb_address(1'b0, REG_CONFIG, 3'd2, 2'b11);
  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  if (ahb_hresp !== 1'b0 || ahb_hrdata !== ID_VALUE)
    fail($sformatf("pipelined read of ID returned %h resp %b", ahb_hrdata, ahb_hresp));
  ahb_idle();
  do @(posedge hclk); while (ahb_hreadyout !== 1'b1);
  if (ahb_hresp !== 1'b0 || ahb_hrdata !== CONFIG_DEFAULT)
    fail($sformatf("pipelined read of CONFIG returned %h resp %b", ahb_hrdata, ahb_hresp));
  reg_write(REG_IRQ_ENABLE, 32'h0);

  // MALFORMED, its RW1C bit and irq
  send_subband(make_header(8'h00, 0, 1, 1'b1, 1'b1), 1, 0, sent);
  malformed_extra++;
  repeat (20) @(posedge hclk);
  reg_expect(REG_MALFORMED_COUNT, 32'h1, "after one malformed header");
  reg_expect(REG_IRQ_STATUS, 32'h2, "after one malformed header");
  if (irq !== 1'b0)
    fail("irq high with IRQ_ENABLE clear");
  // irq comes from a flip-flop, one hclk cycle behind the registers
  reg_write(REG_IRQ_ENABLE, 32'h2);
  @(posedge hclk);
  if (irq !== 1'b0)
    fail("irq rose in the same cycle as IRQ_ENABLE");
  @(posedge hclk);
  if (irq !== 1'b1)
    fail("irq not raised one cycle after IRQ_ENABLE enabled a set bit");
  reg_write(REG_IRQ_STATUS, 32'h5);
  reg_expect(REG_IRQ_STATUS, 32'h2, "after writing ones to other bits");
  reg_write(REG_IRQ_STATUS, 32'h0);
  reg_expect(REG_IRQ_STATUS, 32'h2, "after writing zero");
  reg_write(REG_IRQ_STATUS, 32'hFFFF_FFFD);
  reg_expect(REG_IRQ_STATUS, 32'h2, "after writing ones to every other bit");
  reg_write(REG_IRQ_STATUS, 32'h2);
  @(posedge hclk);
  if (irq !== 1'b1)
    fail("irq fell in the same cycle as IRQ_STATUS was cleared");
  @(posedge hclk);
  if (irq !== 1'b0)
    fail("irq not low one cycle after MALFORMED was cleared");
  reg_expect(REG_IRQ_STATUS, 32'h0, "after clearing MALFORMED");

  // ENABLE = 0 holds the next subband 0 header, then REPORT_DONE
  load_case("short");
  core_fresh = 1'b0;
  reg_write(REG_IRQ_ENABLE, 32'h1);
  set_config(segment_config(0) & ~32'h100);
  expect_segment(0);
  accepted = cov_accepted;
  start_driver(segment_input_first(0), segment_input_count(0));
  repeat (3000) @(posedge clk);
  if (cov_accepted != accepted)
    fail("a subband 0 header was taken with ENABLE clear");
  reg_expect(REG_STATUS, 32'h2, "with a header held by ENABLE clear");
  set_config(segment_config(0));
  for (int i = 0; i < REPORT_WAIT_CYCLES && reports_checked == 0; i++) begin
    @(posedge clk);
    if (irq === 1'b1)
      fail("irq raised before the first report was taken");
  end
  expect_irq_within(18, "the last beat of a report");
  reg_read(REG_IRQ_STATUS, data);
  if (data !== 32'h1)
    fail($sformatf("IRQ_STATUS %h after a report", data));
  wait_driver();
  wait_reports();
  check_counters(0);
  clear_irq_status();
  expect_irq_low("after REPORT_DONE was cleared");

  // CORE_RESET, and a core reset clears the counters but keeps the registers
  reg_write(REG_IRQ_ENABLE, 32'h4);
  reg_write(REG_CONFIG, 32'h0000_0025);
  core_reset(30);
  reg_expect(REG_IRQ_STATUS, 32'h4, "after rst_n");
  if (irq !== 1'b1)
    fail("irq low with CORE_RESET set and enabled");
  reg_expect(REG_IRQ_ENABLE, 32'h4, "kept across rst_n");
  reg_expect(REG_CONFIG, 32'h0000_0025, "kept across rst_n");
  for (address = REG_REPORT_COUNT; address <= last_register; address += 4)
    reg_expect(address, 32'h0, "after rst_n");
  wait_config_landed();
  reg_expect(REG_STATUS, 32'h2, "after rst_n with the configuration resent");
  clear_irq_status();
  reg_expect(REG_IRQ_STATUS, 32'h0, "after clearing CORE_RESET");
  expect_irq_low("after CORE_RESET was cleared");
  reg_write(REG_IRQ_ENABLE, 32'h0);
  set_config(CONFIG_DEFAULT);
endtask

task automatic run_crossing();
  power_up();
  play_case("crossing");
  play_case("zero_ref");
  play_case("review_silent");
  play_case("review_rank");
  play_case("extremes");
  play_case("dominant_port");
  play_case("amplitude_edge");
  play_case("hub_carry");
endtask
