// REPORT_OPEN against the link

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
