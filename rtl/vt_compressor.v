// Report compressor. In the first pass the lanes deliver every DFT coefficient
// of every layer and bin, and we sum their energies per bin and keep the
// strongest bins and the peak of each layer. Once a report buffer is free we write the header
// words and raise bins_ready, and the second pass then delivers the kept
// coefficients, which are quantized and packed straight into the buffer.
module vt_compressor (
  input              clk,
  input              reset_n,
  input              scan_en,

  input              report_begin,
  input      [4:0]   report_count_n3,
  input      [2:0]   report_keep_m1,
  input      [1:0]   report_layers_m1,
  input      [11:0]  report_flags,
  input      [31:0]  report_strength,
  output reg [3:0]   kept_count,
  output reg         bins_ready,
  output     [159:0] kept_bins,
  output             report_written,

  input              twiddle_request,
  input      [4:0]   twiddle_index,
  output     [35:0]  twiddle,

  input              coefficient_valid,
  input      [35:0]  coefficient,

  input              report_free,
  output reg         report_write,
  output reg [7:0]   report_address,
  output reg [31:0]  report_data,
  output reg         report_commit,
  output reg [7:0]   report_words
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] FIRST = 3'd1;
  localparam [2:0] WAIT_FREE = 3'd2;
  localparam [2:0] HEADER = 3'd3;
  localparam [2:0] SECOND = 3'd4;
  localparam [2:0] PAD = 3'd5;
  localparam [2:0] COMMIT = 3'd6;

  reg [2:0] state;

  // Report parameters
  reg [4:0]  subband_count;
  reg [2:0]  keep_m1;
  reg [1:0]  layers_m1;
  reg [11:0] flags;
  reg [31:0] strength;
  reg [7:0]  sequence_number;
  reg [5:0]  layer_blocks;
  reg [7:0]  slot_base;
  reg [7:0]  block_words;
  reg [7:0]  total_words;

  wire starting = report_begin & (state == IDLE);

  wire parameter_clk;

  vt_clock_gate u_parameter_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (starting),
    .scan_en   (scan_en),
    .gated_clk (parameter_clk)
  );

  // The sizes are reset so that kept_count is defined before the first report
  always @(posedge parameter_clk) begin
    if (!reset_n) begin
      subband_count <= 5'd1;
      keep_m1 <= 3'd0;
      layers_m1 <= 2'd0;
    end else begin
      subband_count <= report_count_n3;
      keep_m1 <= report_keep_m1;
      layers_m1 <= report_layers_m1;
    end
    flags <= report_flags;
    strength <= report_strength;
  end

  // Sizes settle a few cycles after the capture
  wire [3:0] keep_limit = {1'b0, keep_m1} + 4'd1;
  wire [2:0] layers = {1'b0, layers_m1} + 3'd1;

  always @(posedge clk) begin
    kept_count <= ({1'b0, subband_count} < {2'b0, keep_limit}) ? subband_count[3:0] : keep_limit;
    layer_blocks <= {3'd0, layers} * {2'd0, kept_count};
    slot_base <= 8'd2 + {4'd0, layers, 1'b0};
    block_words <= layer_blocks * 3'd7;
    total_words <= slot_base + block_words;
  end

  // Twiddles for the lanes
  vt_twiddle_table u_twiddle_table (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .start         (starting),
    .start_count   (report_count_n3),
    .request       (twiddle_request),
    .index         (twiddle_index),
    .twiddle       (twiddle)
  );

  // Energy and phase
  wire        measured_valid;
  wire [35:0] measured_energy;
  wire [3:0]  measured_phase;

  vt_coefficient_pipe u_coefficient_pipe (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .in_valid       (coefficient_valid),
    .in_coefficient (coefficient),
    .out_valid      (measured_valid),
    .out_energy     (measured_energy),
    .out_phase      (measured_phase)
  );

  // Position of each measured coefficient
  reg [4:0] port;
  reg [4:0] group;
  reg [1:0] layer;

  wire       last_port = port == 5'd31;
  wire [4:0] group_limit = bins_ready ? {1'b0, kept_count} - 5'd1 : subband_count - 5'd1;
  wire       last_group = group == group_limit;
  wire       last_layer = layer == layers_m1;

  wire position_clk;

  vt_clock_gate u_position_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (starting | measured_valid),
    .scan_en   (scan_en),
    .gated_clk (position_clk)
  );

  always @(posedge position_clk) begin
    if (!reset_n | starting) begin
      port <= 5'd0;
      group <= 5'd0;
      layer <= 2'd0;
    end else begin
      port <= port + 5'd1;
      if (last_port) begin
        group <= last_group ? 5'd0 : group + 5'd1;
      end
      if (last_port & last_group) begin
        layer <= last_layer ? 2'd0 : layer + 2'd1;
      end
    end
  end

  // First pass
  wire         layer_done;
  wire [143:0] peaks;

  vt_bin_select u_bin_select (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .in_valid      (measured_valid & !bins_ready),
    .in_energy     (measured_energy),
    .in_first_port (port == 5'd0),
    .in_last_port  (last_port),
    .in_first_bin  (group == 5'd0),
    .in_last_bin   (last_group),
    .in_bin        (group),
    .in_layer      (layer),
    .kept_count    (kept_count),
    .layer_done    (layer_done),
    .kept_bins     (kept_bins),
    .peaks         (peaks)
  );

  reg [1:0] layers_selected;

  always @(posedge clk) begin
    if (!reset_n | starting) begin
      layers_selected <= 2'd0;
    end else if (layer_done) begin
      layers_selected <= layers_selected + 2'd1;
    end
  end

  // Peak of the coming coefficient's layer, chosen when the layer count moves so
  // that the amplitude stage starts from a register
  wire [1:0] next_layer = (measured_valid & last_port & last_group) ? (last_layer ? 2'd0 : layer + 2'd1) : layer;

  reg [35:0] peak;

  always @(posedge clk) begin
    peak <= peaks[36*next_layer +: 36];
  end

  // Amplitude against the layer peak, 3 dB a step. The tests are monotone in j,
  // so their count is read off the thermometer code directly.
  wire [7:1] below;

  genvar j;
  generate
    for (j = 1; j < 8; j = j + 1) begin : g_threshold
      assign below[j] = measured_energy <= (peak >> j);
    end
  endgenerate

  wire [2:0] steps;

  assign steps[2] = below[4];
  assign steps[1] = (below[2] & !below[4]) | below[6];
  assign steps[0] = (below[1] & !below[2]) | (below[3] & !below[4]) | (below[5] & !below[6]) | below[7];

  reg       code_valid;
  reg [6:0] code;

  always @(posedge clk) begin
    if (!reset_n) begin
      code_valid <= 1'b0;
    end else begin
      code_valid <= measured_valid & bins_ready;
    end
    code <= {measured_phase, ~steps};
  end

  // Second pass words
  wire        packed_valid;
  wire [31:0] packed_word;

  vt_code_packer u_code_packer (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .code_valid (code_valid),
    .code       (code),
    .word_valid (packed_valid),
    .word       (packed_word)
  );

  reg [7:0] word_index;
  wire      last_word = word_index == block_words - 8'd1;

  always @(posedge clk) begin
    if (!reset_n | starting) begin
      word_index <= 8'd0;
    end else if (packed_valid) begin
      word_index <= word_index + 8'd1;
    end
  end

  // Header words
  reg [3:0]  header_index;
  wire [2:0] header_layer_index = header_index[2:0] - 3'd2;
  wire [1:0] header_layer = header_layer_index[2:1];
  wire [39:0] header_bins = kept_bins[40*header_layer +: 40];
  wire [7:0] header_strength = strength[8*header_layer +: 8];
  wire       header_last = {4'd0, header_index} == slot_base - 8'd1;

  reg [31:0] header_word;

  always @(*) begin
    if (header_index == 4'd0) begin
      header_word = {5'd0, sequence_number, layers_m1, kept_count, subband_count, 8'h5C};
    end else if (header_index == 4'd1) begin
      header_word = {20'd0, flags};
    end else if (header_layer_index[0]) begin
      header_word = {14'd0, header_strength, header_bins[39:30]};
    end else begin
      header_word = {2'd0, header_bins[29:0]};
    end
  end

  always @(posedge clk) begin
    if (!reset_n | starting) begin
      header_index <= 4'd0;
    end else if (state == HEADER) begin
      header_index <= header_index + 4'd1;
    end
  end

  // Control
  always @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (report_begin) begin
            state <= FIRST;
          end
        end
        FIRST: begin
          if (layer_done & (layers_selected == layers_m1)) begin
            state <= WAIT_FREE;
          end
        end
        WAIT_FREE: begin
          if (report_free) begin
            state <= HEADER;
          end
        end
        HEADER: begin
          if (header_last) begin
            state <= SECOND;
          end
        end
        SECOND: begin
          if (packed_valid & last_word) begin
            state <= total_words[0] ? PAD : COMMIT;
          end
        end
        PAD: begin
          state <= COMMIT;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      bins_ready <= 1'b0;
    end else if (state == HEADER) begin
      bins_ready <= header_last;
    end else if (state == COMMIT) begin
      bins_ready <= 1'b0;
    end
  end

  // Report buffer port
  always @(posedge clk) begin
    if (!reset_n) begin
      report_write <= 1'b0;
      report_commit <= 1'b0;
    end else begin
      report_write <= (state == HEADER) | (state == PAD) | ((state == SECOND) & packed_valid);
      report_commit <= state == COMMIT;
    end
  end

  assign report_written = report_commit;

  always @(posedge clk) begin
    if (state == HEADER) begin
      report_address <= {4'd0, header_index};
      report_data <= header_word;
    end else if (state == PAD) begin
      report_address <= total_words;
      report_data <= 32'd0;
    end else begin
      report_address <= slot_base + word_index;
      report_data <= packed_word;
    end
    report_words <= total_words;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      sequence_number <= 8'd0;
    end else if (state == COMMIT) begin
      sequence_number <= sequence_number + 8'd1;
    end
  end

endmodule
