// AHB-Lite register file and both clock-domain crossings. The configuration crosses to clk as a
// held copy with a four-phase request and acknowledge; a core-register read sends its own
// request, and the clk side answers with a held word. A flag set asynchronously by rst_n tells
// the hclk side that the core is in reset, so core accesses end in ERROR and an outstanding
// configuration request is cancelled and sent again once the core runs.
module vt_registers (
  input             hclk,
  input             hreset_n,
  input             bus_reset_in_n,
  input             core_reset_in_n,

  input             ahb_hsel,
  input      [11:0] ahb_haddr,
  input      [1:0]  ahb_htrans,
  input             ahb_hwrite,
  input      [2:0]  ahb_hsize,
  input      [31:0] ahb_hwdata,
  input             ahb_hready,
  output     [31:0] ahb_hrdata,
  output            ahb_hreadyout,
  output            ahb_hresp,
  output            irq,

  input             clk,
  input             reset_n,

  output reg [2:0]  cfg_keep_m1,
  output reg [1:0]  cfg_layers_m1,
  output reg        cfg_enable,
  output reg        cfg_landed,

  input             status_report_open,
  input             status_output_busy,
  input      [31:0] report_count,
  input      [31:0] subband_cycles,
  input      [31:0] report_cycles,
  input      [31:0] crossing_count,
  input      [31:0] malformed_count,
  input      [31:0] weak_reference_count,
  input      [31:0] cold_seed_count,
  input             report_done,
  input             malformed
);

  localparam [31:0] ID_VALUE = 32'h5654_0100;

  localparam [3:0] INDEX_ID = 4'd0;
  localparam [3:0] INDEX_CONFIG = 4'd1;
  localparam [3:0] INDEX_IRQ_STATUS = 4'd2;
  localparam [3:0] INDEX_IRQ_ENABLE = 4'd3;

  localparam [2:0] STATE_IDLE = 3'd0;
  localparam [2:0] STATE_WRITE = 3'd1;
  localparam [2:0] STATE_READ = 3'd2;
  localparam [2:0] STATE_READ_DONE = 3'd3;
  localparam [2:0] STATE_CORE = 3'd4;
  localparam [2:0] STATE_CONFIG = 3'd5;
  localparam [2:0] STATE_ERROR1 = 3'd6;
  localparam [2:0] STATE_ERROR2 = 3'd7;

  // hclk side

  // core-reset flag: set at once by rst_n, then two plain flops before any logic
  wire core_running_async;
  wire core_running_sync;
  wire core_in_reset;

  vt_reset_sync u_core_flag (
    .clk         (hclk),
    .reset_in_n  (core_reset_in_n),
    .reset_out_n (core_running_async)
  );

  vt_sync u_core_flag_sync (
    .clk (hclk),
    .d   (core_running_async),
    .q   (core_running_sync)
  );

  assign core_in_reset = !core_running_sync;

  // acknowledges and events from clk
  reg  config_request;
  reg  status_request;
  reg  [2:0] status_index;
  wire config_acknowledge_clk;
  wire status_acknowledge_clk;
  wire done_toggle_clk;
  wire malformed_toggle_clk;
  wire config_acknowledge;
  wire status_acknowledge;
  wire done_toggle;
  wire malformed_toggle;

  vt_sync #(.WIDTH(4)) u_to_hclk (
    .clk (hclk),
    .d   ({config_acknowledge_clk, status_acknowledge_clk, done_toggle_clk, malformed_toggle_clk}),
    .q   ({config_acknowledge, status_acknowledge, done_toggle, malformed_toggle})
  );

  // Address phase seen while the internal reset is still asserted but hresetn is already high.
  // The valid flop alone is cleared by the raw bus reset, because only that tells the first
  // cycle after hresetn rises from the cycles before it.
  wire       capture_valid;
  wire       capture_next;
  wire       capture_valid_n;
  reg        capture_write;
  reg [11:0] capture_address;
  reg [2:0]  capture_size;

  assign capture_next = !hreset_n & (capture_valid | (ahb_hsel & ahb_htrans[1] & ahb_hready));
  assign capture_valid = !capture_valid_n;

  // Instantiated so that it stays a plain non-scan flop; RESETN low sets QN, which clears it.
  DFFASRHQNx1_ASAP7_75t_L u_capture_valid (
    .CLK    (hclk),
    .D      (capture_next),
    .RESETN (bus_reset_in_n),
    .SETN   (1'b1),
    .QN     (capture_valid_n)
  );

  always @(posedge hclk) begin
    if (!hreset_n & !capture_valid) begin
      capture_write <= ahb_hwrite;
      capture_address <= ahb_haddr;
      capture_size <= ahb_hsize;
    end
  end

  // registers
  reg [2:0]  keep_m1;
  reg [1:0]  layers_m1;
  reg        enable;
  reg [2:0]  irq_status;
  reg [2:0]  irq_enable;
  reg        send_pending;
  reg        write_pending;
  reg        irq_q;

  reg [2:0]  state;
  reg [3:0]  data_index;
  reg        ready_q;
  reg        response_q;
  reg [31:0] read_data_q;

  // address phase: the bus, or the one captured during reset
  wire        address_valid;
  wire        address_write;
  wire [11:0] address;
  wire [2:0]  address_size;
  wire        phase_complete;
  assign phase_complete = (state == STATE_IDLE) | (state == STATE_WRITE) | (state == STATE_READ_DONE) | (state == STATE_ERROR2);
  assign address_valid = capture_valid | (ahb_hsel & ahb_htrans[1] & ahb_hready & phase_complete);
  assign address_write = capture_valid ? capture_write : ahb_hwrite;
  assign address = capture_valid ? capture_address : ahb_haddr;
  assign address_size = capture_valid ? capture_size : ahb_hsize;

  wire [3:0] address_index;
  wire       address_mapped;
  wire       address_core;
  wire       address_writable;
  wire       address_error;
  assign address_index = address[5:2];
  assign address_mapped = (address[11:6] == 6'd0) & (address_index < 4'd12);
  assign address_core = (address_index >= 4'd4);
  assign address_writable = (address_index == INDEX_CONFIG) | (address_index == INDEX_IRQ_STATUS) | (address_index == INDEX_IRQ_ENABLE);
  assign address_error = (address_size != 3'b010)
                       | (address[1:0] != 2'b00)
                       | !address_mapped
                       | (address_write & !address_writable)
                       | (address_core & core_in_reset);

  // A CONFIG write waits while the transfer of the previous write is waiting or outstanding. A
  // resend after a reset that has not started yet takes the written value instead.
  wire config_write_active;
  wire config_busy;
  wire write_completes;
  assign config_write_active = (((state == STATE_CONFIG) & !write_pending) | (state == STATE_WRITE)) & (data_index == INDEX_CONFIG);
  assign config_busy = config_request | write_pending;
  assign write_completes = (state == STATE_WRITE);

  wire status_answer;
  assign status_answer = status_request & status_acknowledge;

  // local read value
  reg [31:0] local_value;
  always @(*) begin
    case (data_index)
      INDEX_ID: local_value = ID_VALUE;
      INDEX_CONFIG: local_value = {23'd0, enable, 2'd0, layers_m1, 1'b0, keep_m1};
      INDEX_IRQ_STATUS: local_value = {29'd0, irq_status};
      default: local_value = {29'd0, irq_enable};
    endcase
  end

  // The landed bit of STATUS is the hclk side's view: nothing outstanding or waiting.
  wire        config_idle;
  wire [31:0] status_held_word;
  wire [31:0] core_value;
  assign config_idle = !config_request & !send_pending & (state != STATE_CONFIG);
  assign core_value = (status_index == 3'd0) ? {status_held_word[31:2], config_idle, status_held_word[0]} : status_held_word;

  // data phase
  always @(posedge hclk) begin
    if (!hreset_n) begin
      state <= STATE_IDLE;
      data_index <= 4'd0;
      ready_q <= 1'b1;
      response_q <= 1'b0;
      read_data_q <= 32'd0;
    end else begin
      read_data_q <= 32'd0;
      case (state)
        STATE_READ: begin
          state <= STATE_READ_DONE;
          ready_q <= 1'b1;
          read_data_q <= local_value;
        end
        STATE_CORE: begin
          if (core_in_reset) begin
            state <= STATE_ERROR1;
            response_q <= 1'b1;
          end else if (status_answer) begin
            state <= STATE_READ_DONE;
            ready_q <= 1'b1;
            read_data_q <= core_value;
          end
        end
        STATE_CONFIG: begin
          if (core_in_reset | !config_busy) begin
            state <= STATE_WRITE;
            ready_q <= 1'b1;
          end
        end
        STATE_ERROR1: begin
          state <= STATE_ERROR2;
          ready_q <= 1'b1;
        end
        default: begin
          response_q <= 1'b0;
          if (!address_valid) begin
            state <= STATE_IDLE;
            ready_q <= 1'b1;
          end else if (address_error) begin
            state <= STATE_ERROR1;
            ready_q <= 1'b0;
            response_q <= 1'b1;
          end else if (!address_write) begin
            state <= address_core ? STATE_CORE : STATE_READ;
            ready_q <= 1'b0;
          end else if (address_index == INDEX_CONFIG) begin
            state <= STATE_CONFIG;
            ready_q <= 1'b0;
          end else begin
            state <= STATE_WRITE;
            ready_q <= 1'b1;
          end
          data_index <= address_index;
        end
      endcase
    end
  end

  // configuration register and its transfer request
  always @(posedge hclk) begin
    if (!hreset_n) begin
      keep_m1 <= 3'd7;
      layers_m1 <= 2'd3;
      enable <= 1'b1;
      send_pending <= 1'b1;
      write_pending <= 1'b0;
      config_request <= 1'b0;
    end else begin
      if (write_completes & (data_index == INDEX_CONFIG)) begin
        keep_m1 <= ahb_hwdata[2:0];
        layers_m1 <= ahb_hwdata[5:4];
        enable <= ahb_hwdata[8];
        send_pending <= 1'b1;
        write_pending <= !core_in_reset;
      end else if (core_in_reset) begin
        send_pending <= 1'b1;
        write_pending <= 1'b0;
      end else if (send_pending & !config_request & !config_acknowledge & !config_write_active & !capture_valid) begin
        send_pending <= 1'b0;
        write_pending <= 1'b0;
      end

      if (core_in_reset) begin
        config_request <= 1'b0;
      end else if (send_pending & !config_request & !config_acknowledge & !config_write_active & !capture_valid) begin
        config_request <= 1'b1;
      end else if (config_acknowledge) begin
        config_request <= 1'b0;
      end
    end
  end

  // status request of a core-register read
  always @(posedge hclk) begin
    if (!hreset_n) begin
      status_request <= 1'b0;
      status_index <= 3'd0;
    end else if (state == STATE_CORE) begin
      if (core_in_reset | status_answer) begin
        status_request <= 1'b0;
      end else if (!status_request & !status_acknowledge) begin
        status_request <= 1'b1;
        status_index <= {!data_index[2], data_index[1:0]};
      end
    end else begin
      status_request <= 1'b0;
    end
  end

  // interrupt: events from clk are dropped while the core is in reset or the bus is
  reg  done_previous;
  reg  malformed_previous;
  wire done_event;
  wire malformed_event;
  assign done_event = (done_toggle != done_previous) & !core_in_reset;
  assign malformed_event = (malformed_toggle != malformed_previous) & !core_in_reset;

  always @(posedge hclk) begin
    done_previous <= done_toggle;
    malformed_previous <= malformed_toggle;
  end

  always @(posedge hclk) begin
    if (!hreset_n) begin
      irq_status <= 3'd0;
      irq_enable <= 3'd0;
      irq_q <= 1'b0;
    end else begin
      if (write_completes & (data_index == INDEX_IRQ_STATUS)) begin
        irq_status <= (irq_status & ~ahb_hwdata[2:0]) | {core_in_reset, malformed_event, done_event};
      end else begin
        irq_status <= irq_status | {core_in_reset, malformed_event, done_event};
      end
      if (write_completes & (data_index == INDEX_IRQ_ENABLE)) begin
        irq_enable <= ahb_hwdata[2:0];
      end
      irq_q <= |(irq_status & irq_enable);
    end
  end

  assign ahb_hreadyout = !capture_valid & (ready_q | !hreset_n);
  assign ahb_hresp = response_q & hreset_n;
  assign ahb_hrdata = read_data_q & {32{hreset_n}};
  assign irq = irq_q & hreset_n;

  // clk side

  // bus-reset flag: set at once by hresetn
  wire bus_running_async;
  wire bus_running;

  vt_reset_sync u_bus_flag (
    .clk         (clk),
    .reset_in_n  (bus_reset_in_n),
    .reset_out_n (bus_running_async)
  );

  vt_sync u_bus_flag_sync (
    .clk (clk),
    .d   (bus_running_async),
    .q   (bus_running)
  );

  wire config_request_clk;
  wire status_request_clk;

  vt_sync #(.WIDTH(2)) u_to_clk (
    .clk (clk),
    .d   ({config_request, status_request}),
    .q   ({config_request_clk, status_request_clk})
  );

  // After a reset of either side a request still high from before is ignored until it has
  // been seen low once, so a copy that changes under a stale request is never captured.
  reg       config_armed;
  reg       config_capturing;
  reg [1:0] config_wait;
  reg [2:0] hold_keep_m1;
  reg [1:0] hold_layers_m1;
  reg       hold_enable;
  reg       config_acknowledge_q;

  wire config_capture;
  assign config_capture = config_armed & config_request_clk & !config_acknowledge_q & !config_capturing;

  always @(posedge clk) begin
    if (!reset_n) begin
      config_armed <= 1'b0;
      config_capturing <= 1'b0;
      config_wait <= 2'd0;
      config_acknowledge_q <= 1'b0;
      cfg_landed <= 1'b0;
      cfg_keep_m1 <= 3'd7;
      cfg_layers_m1 <= 2'd3;
      cfg_enable <= 1'b1;
    end else begin
      if (!bus_running) begin
        config_armed <= 1'b0;
      end else if (!config_request_clk) begin
        config_armed <= 1'b1;
      end

      if (!config_request_clk) begin
        config_acknowledge_q <= 1'b0;
      end

      if (!bus_running) begin
        cfg_landed <= 1'b0;
      end

      // A capture is committed four cycles later unless the bus was reset meanwhile, which
      // covers a copy returning to its defaults just as it was sampled.
      if (config_capture) begin
        config_capturing <= 1'b1;
        config_wait <= 2'd0;
      end else if (config_capturing) begin
        if (!bus_running | !config_request_clk) begin
          config_capturing <= 1'b0;
        end else if (config_wait == 2'd3) begin
          config_capturing <= 1'b0;
          config_acknowledge_q <= 1'b1;
          cfg_landed <= 1'b1;
          cfg_keep_m1 <= hold_keep_m1;
          cfg_layers_m1 <= hold_layers_m1;
          cfg_enable <= hold_enable;
        end else begin
          config_wait <= config_wait + 2'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (config_capture) begin
      hold_keep_m1 <= keep_m1;
      hold_layers_m1 <= layers_m1;
      hold_enable <= enable;
    end
  end

  assign config_acknowledge_clk = config_acknowledge_q;

  // status words
  reg        status_armed;
  reg        status_acknowledge_q;
  reg [31:0] status_word;
  reg [31:0] status_selected;

  always @(*) begin
    case (status_index)
      3'd0: status_selected = {29'd0, status_output_busy, 1'b0, status_report_open};
      3'd1: status_selected = report_count;
      3'd2: status_selected = subband_cycles;
      3'd3: status_selected = report_cycles;
      3'd4: status_selected = crossing_count;
      3'd5: status_selected = malformed_count;
      3'd6: status_selected = weak_reference_count;
      default: status_selected = cold_seed_count;
    endcase
  end

  wire status_capture;
  assign status_capture = status_armed & status_request_clk & !status_acknowledge_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      status_armed <= 1'b0;
      status_acknowledge_q <= 1'b0;
    end else begin
      if (!bus_running) begin
        status_armed <= 1'b0;
      end else if (!status_request_clk) begin
        status_armed <= 1'b1;
      end
      if (status_capture) begin
        status_acknowledge_q <= 1'b1;
      end else if (!status_request_clk) begin
        status_acknowledge_q <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (status_capture) begin
      status_word <= status_selected;
    end
  end

  assign status_acknowledge_clk = status_acknowledge_q;
  assign status_held_word = status_word;

  // event toggles
  reg done_toggle_q;
  reg malformed_toggle_q;

  always @(posedge clk) begin
    if (!reset_n) begin
      done_toggle_q <= 1'b0;
      malformed_toggle_q <= 1'b0;
    end else begin
      if (report_done) begin
        done_toggle_q <= !done_toggle_q;
      end
      if (malformed) begin
        malformed_toggle_q <= !malformed_toggle_q;
      end
    end
  end

  assign done_toggle_clk = done_toggle_q;
  assign malformed_toggle_clk = malformed_toggle_q;

endmodule
