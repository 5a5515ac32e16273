  // Reports begun and not yet sent
  // SEQUENCER names the sequencer whose stamp pointers are counted, and FLOW_CHECK says whether
  // the properties of the report flow are assumed or proved.
`ifndef SEQUENCER
`define SEQUENCER u_first
`endif
`ifndef FLOW_CHECK
`define FLOW_CHECK assume
`endif
  // The stamp pointers of the first copy step once a report, so the count follows them a cycle
  // late and adds the steps of the last edge. A reset clears the pointers and the count, and the
  // block is reset before it is used.
  reg        reset_done = 1'b0;
  reg        reset_before;
  reg  [1:0] previous_write;
  reg  [1:0] previous_read;
  reg  [2:0] outstanding_before;
  wire [2:0] outstanding;
  wire [2:0] pointer_distance;
  assign outstanding = reset_before ? 3'd0
                     : outstanding_before + (`SEQUENCER.sending_write != previous_write)
                       - (`SEQUENCER.sending_read != previous_read);
  assign pointer_distance = (3'd3 + `SEQUENCER.sending_write - `SEQUENCER.sending_read) % 3'd3;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_done <= 1'b1;
    end
    reset_before <= !reset_n;
    previous_write <= `SEQUENCER.sending_write;
    previous_read <= `SEQUENCER.sending_read;
    outstanding_before <= outstanding;
  end

  // The report flow around the sequencer: at most three reports outstanding, at most two while
  // one is open, and no report sent that was not begun
  always @* begin
    if (!reset_done) begin
      assume (!reset_n);
    end else begin
      assert ((outstanding % 3'd3) == pointer_distance);
      assert ((`SEQUENCER.sending_write != 2'd3) && (`SEQUENCER.sending_read != 2'd3));
      assert (reset_before || ((previous_write != 2'd3) && (previous_read != 2'd3)
                               && ((outstanding_before % 3'd3) == (3'd3 + previous_write - previous_read) % 3'd3)
                               && (outstanding_before <= 3'd3)));
      `FLOW_CHECK (outstanding <= 3'd3);
      `FLOW_CHECK (!report_sent || (outstanding != 3'd0));
      `FLOW_CHECK (!`SEQUENCER.core_report_open || (outstanding <= 3'd2));
    end
  end
