// Report output. The compressor fills one 256x32 report buffer while the other is sent, and a
// commit hands the filled buffer over with its word count. Each 64-bit beat takes two reads of
// the single-port buffer, so the read engine keeps at most two beats ahead of the link: one in
// flight or staged, one in the output register.
module vt_report (
  input             clk,
  input             reset_n,
  input             port_reset_in_n,

  output            report_free,
  input             report_write,
  input      [7:0]  report_address,
  input      [31:0] report_data,
  input             report_commit,
  input      [7:0]  report_words,

  output            rpt_valid,
  input             rpt_ready,
  output reg [63:0] rpt_data,
  output reg        rpt_last,

  output reg        report_sent,
  output            status_output_busy
);

  // buffer state
  reg       write_pointer;
  reg       read_pointer;
  reg [1:0] full;
  reg [7:0] words0;
  reg [7:0] words1;

  assign report_free = !full[write_pointer];
  assign status_output_busy = |full;

  // read engine
  reg       sending;
  reg       reading;
  reg [7:0] read_address;
  reg [7:0] read_count;
  reg [1:0] beats_owned;
  reg       high_next;

  // The port is gated by a synchronizer of its own next to it, because the shared reset net
  // fans out to every register and is too slow for the output budget.
  wire port_enable;

  vt_reset_sync u_port_gate (
    .clk         (clk),
    .reset_in_n  (port_reset_in_n),
    .reset_out_n (port_enable)
  );

  reg       output_valid;
  wire      accept;
  assign rpt_valid = output_valid & port_enable;
  assign accept = rpt_valid & rpt_ready;

  wire [7:0] buffer_words;
  wire       last_word;
  wire       beat_start;
  wire       read_now;
  assign buffer_words = read_pointer ? words1 : words0;
  assign last_word = (read_address == read_count - 8'd1);
  assign beat_start = reading & !high_next & (beats_owned != 2'd2 | accept);
  assign read_now = beat_start | high_next;

  // tag of each read, aligned with the two-cycle read latency
  reg [2:0] tag1;
  reg [2:0] tag2;

  always @(posedge clk) begin
    if (!reset_n) begin
      tag1 <= 3'b000;
      tag2 <= 3'b000;
    end else begin
      tag1 <= {read_now, high_next, read_now & last_word};
      tag2 <= tag1;
    end
  end

  wire arrive;
  wire arrive_high;
  wire arrive_last;
  assign arrive = tag2[2];
  assign arrive_high = tag2[1];
  assign arrive_last = tag2[0];

  // buffers
  wire [31:0] read_data0;
  wire [31:0] read_data1;
  wire [31:0] read_word;
  wire        write0;
  wire        write1;
  wire        read0;
  wire        read1;
  assign write0 = report_write & !write_pointer;
  assign write1 = report_write & write_pointer;
  assign read0 = read_now & !read_pointer;
  assign read1 = read_now & read_pointer;

  vt_ram_256x32 u_buffer0 (
    .clk        (clk),
    .enable     (write0 | read0),
    .write      (write0),
    .address    (write0 ? report_address : read_address),
    .write_data (report_data),
    .read_data  (read_data0)
  );

  vt_ram_256x32 u_buffer1 (
    .clk        (clk),
    .enable     (write1 | read1),
    .write      (write1),
    .address    (write1 ? report_address : read_address),
    .write_data (report_data),
    .read_data  (read_data1)
  );

  // A report is read from one buffer only, so the pointer delayed by the read latency selects.
  reg read_pointer1;
  reg read_pointer2;

  always @(posedge clk) begin
    read_pointer1 <= read_pointer;
    read_pointer2 <= read_pointer1;
  end

  assign read_word = read_pointer2 ? read_data1 : read_data0;

  // staging of a beat that the output register cannot take yet
  reg [31:0] stage_low;
  reg [31:0] stage_high;
  reg        stage_full;
  reg        stage_last;

  wire        beat_complete;
  wire [63:0] beat_word;
  wire        output_free;
  assign beat_complete = arrive & (arrive_high | arrive_last);
  assign beat_word = arrive_high ? {read_word, stage_low} : {32'd0, read_word};
  assign output_free = !output_valid | accept;

  always @(posedge clk) begin
    if (arrive & !arrive_high) begin
      stage_low <= read_word;
    end
    if (beat_complete & !(output_free & !stage_full)) begin
      stage_low <= beat_word[31:0];
      stage_high <= beat_word[63:32];
      stage_last <= arrive_last;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      stage_full <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (output_free & stage_full) begin
        output_valid <= 1'b1;
        stage_full <= beat_complete;
      end else if (output_free & beat_complete) begin
        output_valid <= 1'b1;
      end else begin
        if (accept) begin
          output_valid <= 1'b0;
        end
        if (beat_complete) begin
          stage_full <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (output_free & stage_full) begin
      rpt_data <= {stage_high, stage_low};
    end else if (output_free & beat_complete) begin
      rpt_data <= beat_word;
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      rpt_last <= 1'b0;
    end else if (output_free & stage_full) begin
      rpt_last <= stage_last;
    end else if (output_free & beat_complete) begin
      rpt_last <= arrive_last;
    end
  end

  // report sequencing
  wire report_end;
  assign report_end = accept & rpt_last;

  always @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      full <= 2'b00;
      sending <= 1'b0;
      reading <= 1'b0;
      high_next <= 1'b0;
      beats_owned <= 2'd0;
      report_sent <= 1'b0;
    end else begin
      report_sent <= report_end;

      if (report_commit) begin
        full[write_pointer] <= 1'b1;
        write_pointer <= !write_pointer;
      end
      if (report_end) begin
        full[read_pointer] <= 1'b0;
        read_pointer <= !read_pointer;
      end

      if (!sending & full[read_pointer]) begin
        sending <= 1'b1;
        reading <= 1'b1;
      end else begin
        if (report_end) begin
          sending <= 1'b0;
        end
        if (read_now & last_word) begin
          reading <= 1'b0;
        end
      end

      high_next <= beat_start & !last_word;

      if (beat_start & !accept) begin
        beats_owned <= beats_owned + 2'd1;
      end else if (!beat_start & accept) begin
        beats_owned <= beats_owned - 2'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (report_commit) begin
      if (write_pointer) begin
        words1 <= report_words;
      end else begin
        words0 <= report_words;
      end
    end
    if (!reading) begin
      read_address <= 8'd0;
      read_count <= buffer_words;
    end else if (read_now) begin
      read_address <= read_address + 8'd1;
    end
  end

endmodule
