// REPORT_OPEN against the link, and CONFIG writes that meet

// Open state of the covariance link as the bench sees it: set by the transfer of a subband 0
// header, cleared by the transfer of the last data beat of the report's last subband. Each
// change is kept with the time of its clk edge.
bit link_open = 1'b0;
bit link_final_subband = 1'b0;
realtime open_change_times [$];
bit open_change_values [$];

always @(posedge clk) begin
  if (rst_n === 1'b1 && cov_valid === 1'b1 && cov_ready === 1'b1) begin
    if (cov_mark_header) begin
      link_final_subband = cov_data[27];
      if (cov_mark_start && !link_open) begin
        link_open = 1'b1;
        open_change_times.push_back($realtime);
        open_change_values.push_back(1'b1);
      end
    end else if (cov_last === 1'b1 && link_final_subband && link_open) begin
      link_open = 1'b0;
      open_change_times.push_back($realtime);
      open_change_values.push_back(1'b0);
    end
  end
end

// Values that the open state takes in the clk cycles from one hclk edge to a later one
task automatic open_values(input realtime from, input realtime to, output bit can_close, output bit can_open);
  bit state = 1'b0;
  for (int i = 0; i < open_change_times.size() && open_change_times[i] <= from; i++)
    state = open_change_values[i];
  can_close = !state;
  can_open = state;
  for (int i = 0; i < open_change_times.size(); i++)
    if (open_change_times[i] > from && open_change_times[i] < to) begin
      can_close |= !open_change_values[i];
      can_open |= open_change_values[i];
    end
endtask

// STATUS read back to back, each address phase taken at the edge that ends the read before
bit status_watch = 1'b0;
bit status_watch_busy = 1'b0;
int status_reads = 0;
int status_reads_open = 0;
int status_reads_closed = 0;
int status_mismatches = 0;
localparam int MISMATCHES_PRINTED = 8;

task automatic check_status_read(input realtime address_time, input int waits);
  bit can_close;
  bit can_open;
  string state;
  status_reads++;
  if (ahb_hresp !== 1'b0 || $isunknown(ahb_hrdata)) begin
    fail($sformatf("STATUS read taken at %.3f ns answered resp %b data %h", address_time, ahb_hresp, ahb_hrdata));
    return;
  end
  if (waits > CORE_READ_WAITS)
    fail($sformatf("STATUS read taken at %.3f ns took %0d wait states", address_time, waits));
  if (ahb_hrdata[1] !== 1'b1)
    fail($sformatf("STATUS %h with no CONFIG write since it landed", ahb_hrdata));

  open_values(address_time, $realtime, can_close, can_open);
  if (can_open && !can_close)
    status_reads_open++;
  if (can_close && !can_open && open_change_times.size() >= 2 && address_time > open_change_times[1])
    status_reads_closed++;
  if ((ahb_hrdata[0] === 1'b1 && !can_open) || (ahb_hrdata[0] === 1'b0 && !can_close)) begin
    status_mismatches++;
    state = can_open ? "open" : "closed";
    if (status_mismatches <= MISMATCHES_PRINTED)
      fail($sformatf("STATUS read from %.3f to %.3f ns: REPORT_OPEN %b, the link was %s throughout",
                     address_time, $realtime, ahb_hrdata[0], state));
  end
endtask

task automatic watch_status();
  realtime address_time;
  bit in_flight = 1'b0;
  bit stopping = 1'b0;
  int waits = 0;
  ahb_address(1'b0, REG_STATUS, 3'd2);
  forever begin
    @(posedge hclk);
    if (ahb_hready !== 1'b1) begin
      waits++;
      if (waits > AHB_WAIT_LIMIT) begin
        fail("STATUS read not answered");
        ahb_idle();
        return;
      end
      continue;
    end
    if (in_flight)
      check_status_read(address_time, waits);
    if (stopping)
      return;

    // The address phase on the bus was taken at this edge
    in_flight = 1'b1;
    address_time = $realtime;
    waits = 0;
    if (!status_watch) begin
      ahb_idle();
      stopping = 1'b1;
    end
  end
endtask

initial begin
  forever begin
    wait (status_watch === 1'b1);
    status_watch_busy = 1'b1;
    watch_status();
    status_watch_busy = 1'b0;
  end
end

// One report of two subbands with STATUS read from before its header until it has been sent
task automatic run_report_open();
  power_up();
  load_case("dominant_port");
  set_config(segment_config(0));
  core_fresh = 1'b0;
  status_watch = 1'b1;
  repeat (20) @(posedge hclk);
  expect_segment(0);
  start_driver(segment_input_first(0), segment_input_count(0));

  // The reads pause during the last subband and start again at the first hclk edge after its last
  // data beat, so that a flag that falls with the last beat's writes, a few cycles late, is read
  wait (link_final_subband === 1'b1);
  status_watch = 1'b0;
  wait (status_watch_busy === 1'b0);
  wait (link_open === 1'b0);
  status_watch = 1'b1;
  wait_driver();
  wait_reports();
  repeat (200) @(posedge clk);
  status_watch = 1'b0;
  wait (status_watch_busy === 1'b0);

  note($sformatf("%0d STATUS reads, %0d while the link was open, %0d after it closed, %0d wrong",
                 status_reads, status_reads_open, status_reads_closed, status_mismatches));
  if (open_change_times.size() != 2)
    fail($sformatf("the link opened or closed %0d times, expected once each", open_change_times.size()));
  else
    note($sformatf("link open from %.3f to %.3f ns", open_change_times[0], open_change_times[1]));
  if (status_mismatches > MISMATCHES_PRINTED)
    fail($sformatf("%0d more STATUS reads with a wrong REPORT_OPEN", status_mismatches - MISMATCHES_PRINTED));
  if (status_reads_open < 10 || status_reads_closed < 10)
    fail("too few STATUS reads fell wholly inside the open report or after it");
  check_counters(0);
endtask

// CONFIG writes, each address phase taken after gaps[i] idle cycles on the bus (0 for back to
// back, at the edge that completes the write before). Returns each write's wait states.
localparam int QUEUE_WRITES = 4;
int unsigned third_write_gaps = 3;

task automatic config_writes(input int count, input logic [31:0] values [QUEUE_WRITES],
                             input int gaps [QUEUE_WRITES], output int waits [QUEUE_WRITES]);
  int active = -1;
  int next = 0;
  int idle_left = 0;
  int held = 0;
  bit offered = 1'b0;
  for (int i = 0; i < QUEUE_WRITES; i++)
    waits[i] = -1;
  ahb_address(1'b1, REG_CONFIG, 3'd2);
  offered = 1'b1;
  forever begin
    @(posedge hclk);
    if (ahb_hready !== 1'b1) begin
      held++;
      if (held > AHB_WAIT_LIMIT) begin
        fail($sformatf("CONFIG write %0d not answered", active));
        ahb_idle();
        return;
      end
      continue;
    end

    // The write in its data phase completes, and what was offered is taken
    if (active >= 0) begin
      waits[active] = held;
      if (ahb_hresp !== 1'b0)
        fail($sformatf("CONFIG write %0d of %h got ERROR", active, values[active]));
      else
        config_written = values[active] & CONFIG_MASK;
    end
    held = 0;
    if (offered) begin
      active = next;
      next++;
      idle_left = next < count ? gaps[next] : 0;
    end else begin
      active = -1;
      if (idle_left > 0)
        idle_left--;
    end
    if (active < 0 && next >= count)
      break;

    if (next < count && idle_left == 0) begin
      ahb_address(1'b1, REG_CONFIG, 3'd2);
      offered = 1'b1;
    end else begin
      ahb_idle();
      offered = 1'b0;
    end
    if (active >= 0)
      ahb_hwdata = values[active];
  end
  ahb_idle();
endtask

// A CONFIG write with no transfer outstanding takes one wait state, and every later one waits
// for the acknowledge of the transfer that the write before it started. The last value must
// have landed 32 hclk cycles after its write.
task automatic check_config_queue(input string what, input int count, input logic [31:0] values [QUEUE_WRITES],
                                  input int gaps [QUEUE_WRITES]);
  int waits [QUEUE_WRITES];
  logic [31:0] data;
  config_writes(count, values, gaps, waits);
  note($sformatf("%s: wait states %0d %0d %0d %0d", what, waits[0], waits[1], waits[2], waits[3]));
  for (int i = 0; i < count; i++) begin
    if (waits[i] < 0)
      fail($sformatf("%s: write %0d never completed", what, i));
    else if (i == 0 && waits[i] != 1)
      fail($sformatf("%s: first CONFIG write with no transfer outstanding took %0d wait states, expected 1", what, waits[i]));
    else if (i > 0 && (waits[i] <= 1 || waits[i] > CONFIG_WRITE_WAITS))
      fail($sformatf("%s: CONFIG write %0d after %0d idle cycles took %0d wait states, expected the previous transfer's acknowledge",
                     what, i, gaps[i], waits[i]));
  end
  repeat (32) @(posedge hclk);
  reg_read(REG_STATUS, data);
  if (data[1] !== 1'b1)
    fail($sformatf("%s: STATUS %h 32 hclk cycles after the last CONFIG write, CONFIG_LANDED not set", what, data));
  reg_expect(REG_CONFIG, values[count - 1] & CONFIG_MASK, {what, ", the last value written"});
endtask

task automatic run_config_queue();
  logic [31:0] values [QUEUE_WRITES];
  int gaps [QUEUE_WRITES];
  int waits [QUEUE_WRITES];
  power_up();
  wait_config_landed();
  repeat (200) @(posedge hclk);

  // Back to back
  values = '{32'h0000_0125, 32'h0000_0113, 32'h0000_0137, 32'h0000_0137};
  gaps = '{0, 0, 0, 0};
  check_config_queue("two CONFIG writes back to back", 2, values, gaps);

  // One idle cycle, then two. Whether the third write meets the second one's transfer before
  // or after its request rises depends on the phase of the clocks, so the gap before it is
  // also swept over the cycles in which that transfer is still outstanding.
  values = '{32'h0000_0102, 32'h0000_0136, 32'h0000_0121, 32'h0000_0137};
  gaps = '{0, 1, 2, 0};
  check_config_queue("CONFIG writes one and two idle cycles apart", 3, values, gaps);
  for (int gap = 0; gap < third_write_gaps; gap++) begin
    values = '{32'h0000_0123, 32'h0000_0105, 32'(32'h0000_0130 + gap), 32'h0000_0137};
    gaps = '{0, 1, gap, 0};
    check_config_queue($sformatf("CONFIG writes one and %0d idle cycles apart", gap), 3, values, gaps);
  end

  // Four in a row
  values = '{32'h0000_0134, 32'h0000_0117, 32'h0000_0000, 32'h0000_0137};
  gaps = '{0, 0, 0, 0};
  check_config_queue("four CONFIG writes back to back", 4, values, gaps);

  // While rst_n is low every CONFIG write takes one wait state, and the value written last is
  // sent once the core runs
  @(negedge clk);
  rst_n = 1'b0;
  repeat (6) @(posedge hclk);
  values = '{32'h0000_0101, 32'h0000_0112, 32'h0000_0124, 32'h0000_0000};
  gaps = '{0, 0, 2, 0};
  config_writes(3, values, gaps, waits);
  for (int i = 0; i < 3; i++)
    if (waits[i] != 1)
      fail($sformatf("CONFIG write %0d with the core in reset took %0d wait states, expected 1", i, waits[i]));
  repeat (20) @(posedge clk);
  #(0.1);
  rst_n = 1'b1;
  core_rise_hclk = hclk_cycle;
  core_rise_clk = clk_cycle;
  wait_core_ready();
  wait_config_landed();
  reg_expect(REG_CONFIG, 32'h0000_0124, "written last while the core was in reset");
  set_config(CONFIG_DEFAULT);
endtask
