// Subband count that ingest hands to the sequencer, for any inputs at its ports
module sequencer_index_ingest (
  input          clk,
  input          reset_n,
  input          port_reset_in_n,
  input          scan_en,
  input          cov_valid,
  input  [255:0] cov_data,
  input          cov_last,
  input  [2:0]   cfg_keep_m1,
  input  [1:0]   cfg_layers_m1,
  input          cfg_enable,
  input          cfg_landed,
  input          report_start_allowed,
  input  [1:0]   cov_hold,
  input          subband_take,
  input          buffer_release,
  input          buffer_release_id
);

  wire         cov_ready;
  wire [7:0]   cov_write_valid;
  wire [7:0]   cov_write_buffer;
  wire [23:0]  cov_write_slot;
  wire [39:0]  cov_write_column;
  wire [511:0] cov_write_data;
  wire         subband_ready;
  wire         subband_buffer;
  wire [4:0]   subband_index;
  wire [4:0]   subband_count;
  wire [7:0]   subband_exponent;
  wire         subband_first;
  wire         subband_last;
  wire [1:0]   subband_layers_m1;
  wire [2:0]   subband_keep_m1;
  wire         report_abandon;
  wire         report_first_beat;
  wire         report_open;
  wire         malformed;
  wire [31:0]  malformed_count;

  vt_ingest #(.LANES(8)) u_ingest (.*);

  // Reset seen
  reg reset_done = 1'b0;

  always @(posedge clk) begin
    if (!reset_n) begin
      reset_done <= 1'b1;
    end
  end

  // Count in range once a header has been taken
  // Filling, a finished subband and the offer to the sequencer each follow a good header, and
  // every header that ingest takes has passed the N3 check.
`ifdef CONTROL_INGEST
  localparam [4:0] COUNT_LAST = 5'd18;
`else
  localparam [4:0] COUNT_LAST = 5'd19;
`endif

  wire count_legal;
  assign count_legal = (subband_count != 5'd0) && (subband_count <= COUNT_LAST);

  always @* begin
    if (reset_done) begin
      assert (!(u_ingest.filling | u_ingest.complete_pending | subband_ready) || count_legal);
    end
  end

  // Scan off, start in reset
  always @* begin
    assume (!scan_en);
    if (!reset_done) begin
      assume (!reset_n);
    end
  end

endmodule
