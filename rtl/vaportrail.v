// Vaportrail-EVT: cross-subband eigenvector tracking engine
module vaportrail #(
  parameter LANES = 8
) (
  input          clk,
  input          rst_n,
  input          hclk,
  input          hresetn,

  // Covariance link
  input          cov_valid,
  output         cov_ready,
  input  [255:0] cov_data,
  input          cov_last,

  // Report link
  output         rpt_valid,
  input          rpt_ready,
  output [63:0]  rpt_data,
  output         rpt_last,

  // AHB-Lite slave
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

  // Scan, stitched in layout
  input          scan_en,
  input  [15:0]  scan_in,
  output [15:0]  scan_out
);

  localparam COMMAND_WIDTH = 41;

  assign scan_out = 16'd0;

  // Resets, each released in its own domain
  wire rst_sync_n;
  wire hreset_sync_n;

  vt_reset_sync u_rst_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (rst_sync_n)
  );

  vt_reset_sync u_rst_hclk (
    .clk         (hclk),
    .reset_in_n  (hresetn),
    .reset_out_n (hreset_sync_n)
  );

  // Configuration and counters
  wire [2:0]  cfg_keep_m1;
  wire [1:0]  cfg_layers_m1;
  wire        cfg_enable;
  wire        cfg_landed;
  wire        status_report_open;
  wire        status_output_busy;
  wire [31:0] report_count;
  wire [31:0] subband_cycles;
  wire [31:0] report_cycles;
  wire [31:0] crossing_count;
  wire [31:0] weak_reference_count;
  wire [31:0] cold_seed_count;
  wire [31:0] malformed_count;
  wire        report_done;
  wire        malformed;

  vt_registers u_registers (
    .hclk                 (hclk),
    .hreset_n             (hreset_sync_n),
    .bus_reset_in_n       (hresetn),
    .clk                  (clk),
    .reset_n              (rst_sync_n),
    .core_reset_in_n      (rst_n),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hrdata           (ahb_hrdata),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .irq                  (irq),
    .cfg_keep_m1          (cfg_keep_m1),
    .cfg_layers_m1        (cfg_layers_m1),
    .cfg_enable           (cfg_enable),
    .cfg_landed           (cfg_landed),
    .status_report_open   (status_report_open),
    .status_output_busy   (status_output_busy),
    .report_count         (report_count),
    .subband_cycles       (subband_cycles),
    .report_cycles        (report_cycles),
    .crossing_count       (crossing_count),
    .malformed_count      (malformed_count),
    .weak_reference_count (weak_reference_count),
    .cold_seed_count      (cold_seed_count),
    .report_done          (report_done),
    .malformed            (malformed)
  );

  // Ingest
  wire [1:0]          cov_hold;
  wire                report_start_allowed;
  wire [LANES-1:0]    cov_write_valid;
  wire [LANES-1:0]    cov_write_buffer;
  wire [3*LANES-1:0]  cov_write_slot;
  wire [5*LANES-1:0]  cov_write_column;
  wire [64*LANES-1:0] cov_write_data;
  wire                subband_ready;
  wire                subband_buffer;
  wire [4:0]          subband_index;
  wire [4:0]          subband_count;
  wire [7:0]          subband_exponent;
  wire [7:0]          block_exponent;
  wire                subband_first;
  wire                subband_last;
  wire [1:0]          subband_layers_m1;
  wire [2:0]          subband_keep_m1;
  wire                subband_take;
  wire                buffer_release;
  wire                buffer_release_id;
  wire                report_abandon;
  wire                report_first_beat;

  vt_ingest #(.LANES(LANES)) u_ingest (
    .clk               (clk),
    .reset_n           (rst_sync_n),
    .scan_en           (scan_en),
    .port_reset_in_n   (rst_n),
    .cov_valid         (cov_valid),
    .cov_ready         (cov_ready),
    .cov_data          (cov_data),
    .cov_last          (cov_last),
    .cfg_keep_m1       (cfg_keep_m1),
    .cfg_layers_m1     (cfg_layers_m1),
    .cfg_enable        (cfg_enable),
    .cfg_landed        (cfg_landed),
    .report_start_allowed (report_start_allowed),
    .cov_hold          (cov_hold),
    .cov_write_valid   (cov_write_valid),
    .cov_write_buffer  (cov_write_buffer),
    .cov_write_slot    (cov_write_slot),
    .cov_write_column  (cov_write_column),
    .cov_write_data    (cov_write_data),
    .subband_ready     (subband_ready),
    .subband_buffer    (subband_buffer),
    .subband_index     (subband_index),
    .subband_count     (subband_count),
    .subband_exponent  (subband_exponent),
    .subband_first     (subband_first),
    .subband_last      (subband_last),
    .subband_layers_m1 (subband_layers_m1),
    .subband_keep_m1   (subband_keep_m1),
    .subband_take      (subband_take),
    .buffer_release    (buffer_release),
    .buffer_release_id (buffer_release_id),
    .report_abandon    (report_abandon),
    .report_first_beat (report_first_beat),
    .report_open       (status_report_open),
    .malformed         (malformed),
    .malformed_count   (malformed_count)
  );

  // Sequencer, hub and scalar unit
  wire [COMMAND_WIDTH-1:0] command;
  wire [COMMAND_WIDTH-1:0] lane_command;
  wire [35:0]              stage_2;
  wire [7:0]               stage_4;
  wire [17:0]              stage_5;
  wire [29:0]              stage_6;
  wire [35:0]              lane_stage_2;
  wire [7:0]               lane_stage_4;
  wire [17:0]              lane_stage_5;
  wire [29:0]              lane_stage_6;
  wire [2:0]               broadcast_select;
  wire [3:0]               gather_lane;
  wire [1:0]               sum_segment;
  wire [35:0]              sequencer_value;
  wire [35:0]              broadcast;
  wire [35:0]              gathered;
  wire [47:0]              sum_real;
  wire [47:0]              sum_imaginary;
  wire [39:0]              maximum;
  wire [36*LANES-1:0]      lane_gather;
  wire [80*LANES-1:0]      lane_partial;
  wire [40*LANES-1:0]      lane_magnitude;
  wire [LANES-1:0]         lane_pivot_written;
  wire [LANES-1:0]         lane_scaled_last;

  wire        pivot_valid;
  wire        reciprocal_valid;
  wire        reciprocal_positive;
  wire [35:0] reciprocal_value;
  wire [3:0]  operation;
  wire        operation_start;
  wire        operation_done;
  wire        layer_empty;
  wire [21:0] mu_operand;
  wire [21:0] sigma_operand;
  wire [21:0] lambda_operand;
  wire [5:0]  renormalize_shift;
  wire        norm_zero;
  wire [17:0] norm_mantissa;
  wire [5:0]  norm_shift;
  wire        strength_valid;
  wire [9:0]  strength;

  wire        align_request;
  wire        align_valid;
  wire [35:0] align_factor;
  wire        align_weak;

  wire         report_begin;
  wire [4:0]   report_count_n3;
  wire [2:0]   report_keep_m1;
  wire [1:0]   report_layers_m1;
  wire [11:0]  report_flags;
  wire [31:0]  report_strength;
  wire [3:0]   kept_count;
  wire         bins_ready;
  wire [159:0] kept_bins;
  wire         report_written;
  wire         twiddle_request;
  wire [4:0]   twiddle_index;
  wire [35:0]  twiddle;
  wire         coefficient_valid;
  wire         report_sent;

  vt_sequencer #(.LANES(LANES), .COMMAND_WIDTH(COMMAND_WIDTH)) u_sequencer (
    .clk                  (clk),
    .reset_n              (rst_sync_n),
    .subband_ready        (subband_ready),
    .subband_buffer       (subband_buffer),
    .subband_index        (subband_index),
    .subband_count        (subband_count),
    .subband_exponent     (subband_exponent),
    .subband_first        (subband_first),
    .subband_last         (subband_last),
    .subband_layers_m1    (subband_layers_m1),
    .subband_keep_m1      (subband_keep_m1),
    .subband_take         (subband_take),
    .buffer_release       (buffer_release),
    .buffer_release_id    (buffer_release_id),
    .report_abandon       (report_abandon),
    .report_first_beat    (report_first_beat),
    .cov_hold             (cov_hold),
    .report_start_allowed (report_start_allowed),
    .command              (command),
    .stage_2              (stage_2),
    .stage_4              (stage_4),
    .stage_5              (stage_5),
    .stage_6              (stage_6),
    .broadcast_select     (broadcast_select),
    .gather_lane          (gather_lane),
    .sum_segment          (sum_segment),
    .sequencer_value      (sequencer_value),
    .sum                  (sum_real),
    .maximum_row          (maximum[4:0]),
    .pivot_valid          (pivot_valid),
    .reciprocal_valid     (reciprocal_valid),
    .reciprocal_positive  (reciprocal_positive),
    .operation            (operation),
    .operation_start      (operation_start),
    .operation_done       (operation_done),
    .layer_empty          (layer_empty),
    .block_exponent       (block_exponent),
    .mu_operand           (mu_operand),
    .sigma_operand        (sigma_operand),
    .lambda_operand       (lambda_operand),
    .renormalize_shift    (renormalize_shift),
    .norm_mantissa        (norm_mantissa),
    .norm_shift           (norm_shift),
    .strength_valid       (strength_valid),
    .strength             (strength),
    .align_request        (align_request),
    .align_valid          (align_valid),
    .align_weak           (align_weak),
    .report_begin         (report_begin),
    .report_count_n3      (report_count_n3),
    .report_keep_m1       (report_keep_m1),
    .report_layers_m1     (report_layers_m1),
    .report_flags         (report_flags),
    .report_strength      (report_strength),
    .kept_count           (kept_count),
    .bins_ready           (bins_ready),
    .kept_bins            (kept_bins),
    .report_written       (report_written),
    .twiddle_request      (twiddle_request),
    .twiddle_index        (twiddle_index),
    .coefficient_valid    (coefficient_valid),
    .report_sent          (report_sent),
    .report_count         (report_count),
    .subband_cycles       (subband_cycles),
    .report_cycles        (report_cycles),
    .crossing_count       (crossing_count),
    .weak_reference_count (weak_reference_count),
    .cold_seed_count      (cold_seed_count),
    .report_done          (report_done)
  );

  vt_hub #(.LANES(LANES), .COMMAND_WIDTH(COMMAND_WIDTH)) u_hub (
    .clk                (clk),
    .reset_n            (rst_sync_n),
    .scan_en            (scan_en),
    .command            (command),
    .stage_2            (stage_2),
    .stage_4            (stage_4),
    .stage_5            (stage_5),
    .stage_6            (stage_6),
    .broadcast_select   (broadcast_select),
    .gather_lane        (gather_lane),
    .sum_segment        (sum_segment),
    .sequencer_value    (sequencer_value),
    .lane_gather        (lane_gather),
    .scalar_value       (reciprocal_value),
    .align_factor       (align_factor),
    .twiddle            (twiddle),
    .lane_partial       (lane_partial),
    .lane_magnitude     (lane_magnitude),
    .lane_pivot_written (lane_pivot_written),
    .lane_scaled_last   (lane_scaled_last),
    .lane_command       (lane_command),
    .lane_stage_2       (lane_stage_2),
    .lane_stage_4       (lane_stage_4),
    .lane_stage_5       (lane_stage_5),
    .lane_stage_6       (lane_stage_6),
    .broadcast          (broadcast),
    .gathered           (gathered),
    .sum_real           (sum_real),
    .sum_imaginary      (sum_imaginary),
    .maximum            (maximum)
  );

  vt_scalar u_scalar (
    .clk                 (clk),
    .reset_n             (rst_sync_n),
    .scan_en             (scan_en),
    .pivot_valid         (pivot_valid),
    .pivot_value         (gathered[21:0]),
    .reciprocal_valid    (reciprocal_valid),
    .reciprocal_positive (reciprocal_positive),
    .reciprocal_value    (reciprocal_value),
    .operation           (operation),
    .start               (operation_start),
    .done                (operation_done),
    .sum                 (sum_real),
    .maximum             (maximum),
    .block_exponent      (block_exponent),
    .layer_empty         (layer_empty),
    .mu_operand          (mu_operand),
    .sigma_operand       (sigma_operand),
    .lambda_operand      (lambda_operand),
    .renormalize_shift   (renormalize_shift),
    .norm_zero           (norm_zero),
    .norm_mantissa       (norm_mantissa),
    .norm_shift          (norm_shift),
    .strength_valid      (strength_valid),
    .strength            (strength)
  );

  // Lanes
  genvar k;

  generate
    for (k = 0; k < LANES; k = k + 1) begin : g_lane
      vt_lane #(.LANES(LANES), .LANE(k), .COMMAND_WIDTH(COMMAND_WIDTH)) u_lane (
        .clk           (clk),
        .reset_n       (rst_sync_n),
        .scan_en       (scan_en),
        .command       (lane_command),
        .stage_2       (lane_stage_2),
        .stage_4       (lane_stage_4),
        .stage_5       (lane_stage_5),
        .stage_6       (lane_stage_6),
        .broadcast     (broadcast),
        .ingest_valid  (cov_write_valid[k]),
        .ingest_buffer (cov_write_buffer[k]),
        .ingest_slot   (cov_write_slot[3*k +: 3]),
        .ingest_column (cov_write_column[5*k +: 5]),
        .ingest_data   (cov_write_data[64*k +: 64]),
        .gather        (lane_gather[36*k +: 36]),
        .partial       (lane_partial[80*k +: 80]),
        .magnitude     (lane_magnitude[40*k +: 40]),
        .pivot_written (lane_pivot_written[k]),
        .scaled_last   (lane_scaled_last[k])
      );
    end
  endgenerate

  // Aligner and compressor
  vt_aligner u_aligner (
    .clk             (clk),
    .reset_n         (rst_sync_n),
    .scan_en         (scan_en),
    .align_request   (align_request),
    .align_reference (gathered),
    .align_valid     (align_valid),
    .align_factor    (align_factor),
    .align_weak      (align_weak)
  );

  wire        report_free;
  wire        report_write;
  wire [7:0]  report_address;
  wire [31:0] report_data;
  wire        report_commit;
  wire [7:0]  report_words;

  vt_compressor u_compressor (
    .clk               (clk),
    .reset_n           (rst_sync_n),
    .scan_en           (scan_en),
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
    .coefficient       (gathered),
    .report_free       (report_free),
    .report_write      (report_write),
    .report_address    (report_address),
    .report_data       (report_data),
    .report_commit     (report_commit),
    .report_words      (report_words)
  );

  // Report output
  vt_report u_report (
    .clk                (clk),
    .reset_n            (rst_sync_n),
    .port_reset_in_n    (rst_n),
    .report_free        (report_free),
    .report_write       (report_write),
    .report_address     (report_address),
    .report_data        (report_data),
    .report_commit      (report_commit),
    .report_words       (report_words),
    .rpt_valid          (rpt_valid),
    .rpt_ready          (rpt_ready),
    .rpt_data           (rpt_data),
    .rpt_last           (rpt_last),
    .report_sent        (report_sent),
    .status_output_busy (status_output_busy)
  );

endmodule
