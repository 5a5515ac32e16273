// Report flow of the real design: at most three reports begun and not yet sent, at most two
// while one is open, and none sent that was not begun. The proof of mutant 104 assumes these of
// the sequencer's surroundings (report_count.svh), and this proof holds them of the design, with
// every unit that the flow does not pass through left as a stub whose outputs are free.
module report_flow_proof (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,
  input          cov_valid,
  output         cov_ready,
  input  [255:0] cov_data,
  input          cov_last,
  output         rpt_valid,
  input          rpt_ready,
  output [63:0]  rpt_data,
  output         rpt_last,
  input          ahb_hsel,
  input  [11:0]  ahb_haddr,
  input  [1:0]   ahb_htrans,
  input          ahb_hwrite,
  input  [2:0]   ahb_hsize,
  input  [31:0]  ahb_hwdata,
  input          ahb_hready,
  output [31:0]  ahb_hrdata,
  output         ahb_hreadyout,
  output         ahb_hresp,
  output         irq,
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  vaportrail u_top (.*);

  // Count of the sequencer's stamp pointers, as in report_count.svh
  wire reset_n;
  wire report_sent;
  assign reset_n = u_top.rst_sync_n;
  assign report_sent = u_top.report_sent;

`define SEQUENCER u_top.u_sequencer
`define FLOW_CHECK assert
`include "report_count.svh"

  // Sequencer states, as the sequencer numbers them
  localparam S_SUBBAND_END = 6'd33;
  localparam S_DFT = 6'd34;
  localparam S_BINS_WAIT = 6'd35;
  localparam S_WRITTEN_WAIT = 6'd36;
  localparam S_WAIT = 6'd37;
  localparam S_OP_START = 6'd38;
  localparam S_OP_WAIT = 6'd39;
  localparam S_LAST = 6'd41;

  // Compressor states
  localparam COMPRESSOR_IDLE = 3'd0;
  localparam COMPRESSOR_HEADER = 3'd3;
  localparam COMPRESSOR_COMMIT = 3'd6;

  // Where the reports are
  // A begun report is the begin pulse, the compressor's work, its commit pulse, a full report
  // buffer or the pulse of its end, and the sequencer stays in its DFT states while one of the
  // first three lasts.
  wire [5:0] sequencer_state;
  wire [5:0] wait_next;
  wire [5:0] operation_next;
  wire       begin_pulse;
  wire       compressing;
  wire       commit_pulse;
  wire       buffer0_full;
  wire       buffer1_full;
  wire       sent_pulse;
  wire       after_report;
  assign sequencer_state = u_top.u_sequencer.state;
  assign wait_next = u_top.u_sequencer.wait_next;
  assign operation_next = u_top.u_sequencer.operation_next;
  assign begin_pulse = u_top.u_sequencer.report_begin;
  assign compressing = u_top.u_compressor.state != COMPRESSOR_IDLE;
  assign commit_pulse = u_top.u_compressor.report_commit;
  assign buffer0_full = u_top.u_report.full[0];
  assign buffer1_full = u_top.u_report.full[1];
  assign sent_pulse = u_top.u_report.report_sent;
  assign after_report = (sequencer_state == S_DFT) | (sequencer_state == S_BINS_WAIT)
                      | (sequencer_state == S_WRITTEN_WAIT);

  // States that the generic wait and the scalar operation return to, as the sequencer sets them
  wire wait_next_known;
  wire operation_next_known;
  wire operation_coming;
  assign wait_next_known = (wait_next == 6'd4) | (wait_next == 6'd5) | (wait_next == 6'd6)
                         | (wait_next == 6'd11) | (wait_next == 6'd12) | (wait_next == 6'd14)
                         | (wait_next == 6'd17) | (wait_next == 6'd22) | (wait_next == 6'd23)
                         | (wait_next == 6'd26) | (wait_next == 6'd30) | (wait_next == 6'd31)
                         | (wait_next == S_OP_START) | (wait_next == 6'd40) | (wait_next == S_LAST);
  assign operation_next_known = (operation_next == 6'd2) | (operation_next == 6'd13)
                              | (operation_next == 6'd15) | (operation_next == 6'd16)
                              | (operation_next == 6'd18) | (operation_next == 6'd19)
                              | (operation_next == 6'd20) | (operation_next == 6'd24)
                              | (operation_next == 6'd25) | (operation_next == 6'd32);
  assign operation_coming = (sequencer_state == S_OP_START) | (sequencer_state == S_OP_WAIT)
                          | ((sequencer_state == S_WAIT) & (wait_next == S_OP_START));

  // Report read engine
  wire tag1_ends_beat;
  wire tag2_ends_beat;
  wire read_engine_busy;
  assign tag1_ends_beat = u_top.u_report.tag1[2] & (u_top.u_report.tag1[1] | u_top.u_report.tag1[0]);
  assign tag2_ends_beat = u_top.u_report.tag2[2] & (u_top.u_report.tag2[1] | u_top.u_report.tag2[0]);
  assign read_engine_busy = u_top.u_report.tag1[2] | u_top.u_report.tag2[2] | u_top.u_report.reading
                          | u_top.u_report.high_next;

  always @* begin
    if (reset_done) begin
      // Sequencer
      assert (sequencer_state <= S_LAST);
      assert ((sequencer_state != S_WAIT) || wait_next_known);
      assert (!operation_coming || operation_next_known);
      assert (!begin_pulse || (sequencer_state == S_DFT));
      assert (!(begin_pulse | compressing | commit_pulse) || after_report);
      assert (!(after_report & u_top.u_sequencer.written_seen & !begin_pulse) || !(compressing | commit_pulse));
      assert (!u_top.u_sequencer.core_report_open || !after_report);

      // Compressor and report buffers
      assert (u_top.u_compressor.state <= COMPRESSOR_COMMIT);
      assert (begin_pulse + compressing + commit_pulse <= 2'd1);
      assert (!(commit_pulse | (u_top.u_compressor.state >= COMPRESSOR_HEADER))
              || !u_top.u_report.full[u_top.u_report.write_pointer]);
      assert (buffer0_full + buffer1_full + sent_pulse <= 2'd2);
      assert (outstanding == begin_pulse + compressing + commit_pulse + buffer0_full + buffer1_full + sent_pulse);

      // Report unit: a report is read only from a full buffer, and its end clears that buffer
      assert (!u_top.u_report.sending || u_top.u_report.full[u_top.u_report.read_pointer]);
      assert (!(u_top.u_report.output_valid | u_top.u_report.stage_full | read_engine_busy
                | (u_top.u_report.beats_owned != 2'd0))
              || u_top.u_report.sending);
      assert (!sent_pulse || !u_top.u_report.sending);

      // Beats owned: each ends with its high half's read, or with its low half's where that is
      // the last word, and is staged or on the port until the link takes it
      assert (u_top.u_report.beats_owned <= 2'd2);
      assert ({1'b0, u_top.u_report.beats_owned}
              == tag1_ends_beat + tag2_ends_beat + u_top.u_report.high_next + u_top.u_report.stage_full
                 + u_top.u_report.output_valid);

      // Nothing of a report follows its last word on the way out
      assert (!(u_top.u_report.output_valid & u_top.u_report.rpt_last)
              || !(u_top.u_report.stage_full | read_engine_busy));
      assert (!(u_top.u_report.stage_full & u_top.u_report.stage_last) || !read_engine_busy);
      assert (!(u_top.u_report.tag2[2] & u_top.u_report.tag2[0])
              || !(u_top.u_report.tag1[2] | u_top.u_report.reading | u_top.u_report.high_next));
      assert (!(u_top.u_report.tag1[2] & u_top.u_report.tag1[0])
              || !(u_top.u_report.reading | u_top.u_report.high_next));
    end
  end

`ifdef REACH
  // The assumptions leave the block running after its reset
  always @* begin
    cover (reset_done && u_top.rst_sync_n && (sequencer_state == 6'd0));
  end
`endif

`ifdef CONTROL
  // Control: three reports can be outstanding, so this must not pass
  always @* begin
    if (reset_done) begin
      assert (outstanding <= 3'd2);
    end
  end
`endif

  // Scan is held off, as in the function modes, and the block starts in reset
  always @* begin
    assume (!scan_en);
    if (!reset_done) begin
      assume (!rst_n);
    end
  end

endmodule
