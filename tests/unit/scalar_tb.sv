// Unit testbench of vt_scalar against the model's reciprocals and operation results
`timescale 1ns / 1ps

module scalar_tb;

  localparam PIVOT_LATENCY = 6;
  localparam MAX_PIVOTS = (1 << 22) + 2;
  localparam MAX_OPERATIONS = 1 << 18;
  localparam DONE_TIMEOUT = 200;
  localparam RESET_LINE = 5'd16;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg         reset_n = 1'b0;
  reg         pivot_valid = 1'b0;
  reg  [21:0] pivot_value = 22'd0;
  wire        reciprocal_valid;
  wire        reciprocal_positive;
  wire [35:0] reciprocal_value;
  reg  [3:0]  operation = 4'd0;
  reg         start = 1'b0;
  wire        done;
  reg  [47:0] sum = 48'd0;
  reg  [39:0] maximum = 40'd0;
  reg  [7:0]  block_exponent = 8'd0;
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

  vt_scalar dut (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_en             (1'b0),
    .pivot_valid         (pivot_valid),
    .pivot_value         (pivot_value),
    .reciprocal_valid    (reciprocal_valid),
    .reciprocal_positive (reciprocal_positive),
    .reciprocal_value    (reciprocal_value),
    .operation           (operation),
    .start               (start),
    .done                (done),
    .sum                 (sum),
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

  reg [46:0]  pivots [0:MAX_PIVOTS-1];
  reg [211:0] operations [0:MAX_OPERATIONS-1];
  integer     pivot_count;
  integer     operation_count;
  string      folder;

  integer errors = 0;
  integer cycle = 0;
  reg [31:0] noise = 32'h1234_5679;

  task automatic next_noise;
    begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end
  endtask

  task automatic fail(input string text);
    begin
      errors = errors + 1;
      if (errors <= 20) begin
        $display("FAIL cycle %0d: %s", cycle, text);
      end
    end
  endtask

  // Reset as the design saw it at the last edge
  reg reset_at_edge = 1'b1;

  always @(posedge clk) begin
    reset_at_edge <= ~reset_n;
    cycle <= cycle + 1;
  end

  // Pivots: issued in bursts and gaps, each checked exactly PIVOT_LATENCY cycles later
  integer    pivot_next = 1;
  integer    pivots_checked = 0;
  integer    history [0:PIVOT_LATENCY-1];
  reg        held_known = 1'b0;
  reg [35:0] held_value;
  reg        held_positive;
  reg [31:0] pivot_noise = 32'h0BAD_5EED;
  reg        pivots_running = 1'b0;
  reg        pivots_wrap = 1'b1;
  integer    stage;

  initial begin
    for (stage = 0; stage < PIVOT_LATENCY; stage = stage + 1) begin
      history[stage] = 0;
    end
  end

  always @(negedge clk) begin : pivot_side
    integer due;
    reg [46:0] line;
    // A reset drops every pivot in flight, and they are issued again
    if (reset_at_edge) begin
      for (stage = 0; stage < PIVOT_LATENCY; stage = stage + 1) begin
        if (history[stage] != 0 && history[stage] < pivot_next) begin
          pivot_next = history[stage];
        end
        history[stage] = 0;
      end
      held_known = 1'b0;
    end

    due = history[PIVOT_LATENCY-1];
    if (due != 0) begin
      line = pivots[due];
      if (reciprocal_valid !== 1'b1) begin
        fail($sformatf("pivot %0d (%h): no reciprocal_valid", due, line[21:0]));
      end else if (reciprocal_positive !== line[46] || reciprocal_value !== {12'd0, line[45:22]}) begin
        fail($sformatf("pivot %0d (%h): positive %b value %h, expected %b %h", due, line[21:0],
                       reciprocal_positive, reciprocal_value, line[46], {12'd0, line[45:22]}));
      end
      pivots_checked = pivots_checked + 1;
      held_known = 1'b1;
      held_value = {12'd0, line[45:22]};
      held_positive = line[46];
    end else begin
      if (reciprocal_valid !== 1'b0) begin
        fail("reciprocal_valid without a pivot");
      end
      if (held_known && (reciprocal_value !== held_value || reciprocal_positive !== held_positive)) begin
        fail("reciprocal not held between pivots");
      end
    end

    for (stage = PIVOT_LATENCY - 1; stage > 0; stage = stage - 1) begin
      history[stage] = history[stage - 1];
    end
    history[0] = 0;
    pivot_noise = {pivot_noise[30:0], pivot_noise[31] ^ pivot_noise[21] ^ pivot_noise[1] ^ pivot_noise[0]};
    pivot_valid = 1'b0;
    pivot_value = pivot_noise[21:0];
    if (pivots_wrap && pivot_next > pivot_count) begin
      pivot_next = 1;
    end
    // The unit takes no pivot two cycles after another, so none is issued then
    if (pivots_running && pivot_next <= pivot_count && pivot_noise[7:0] < 8'd90 && history[2] == 0) begin
      pivot_valid = 1'b1;
      pivot_value = pivots[pivot_next][21:0];
      history[0] = pivot_next;
      pivot_next = pivot_next + 1;
    end
  end

  // Operations
  reg [211:0] expected;
  integer     line_index;
  integer     latency_low [0:15];
  integer     latency_high [0:15];
  integer     code;

  task automatic check_results(input string when);
    begin
      if (layer_empty !== expected[101] || mu_operand !== expected[123:102] ||
          sigma_operand !== expected[145:124] || lambda_operand !== expected[167:146] ||
          renormalize_shift !== expected[173:168] || norm_zero !== expected[174] ||
          norm_mantissa !== expected[192:175] || norm_shift !== expected[198:193] ||
          strength_valid !== expected[199] || (expected[210] && strength !== expected[209:200])) begin
        fail($sformatf("%s, line %0d operation %0d: got empty %b mu %h sigma %h lambda %h shift %0d zero %b mantissa %h nshift %0d strength %b %h",
                       when, line_index, expected[4:0], layer_empty, mu_operand, sigma_operand,
                       lambda_operand, renormalize_shift, norm_zero, norm_mantissa, norm_shift,
                       strength_valid, strength));
        $display("  expected empty %b mu %h sigma %h lambda %h shift %0d zero %b mantissa %h nshift %0d strength %b %h",
                 expected[101], expected[123:102], expected[145:124], expected[167:146],
                 expected[173:168], expected[174], expected[192:175], expected[198:193],
                 expected[199], expected[209:200]);
      end
    end
  endtask

  task automatic scramble_inputs;
    begin
      next_noise();
      operation = noise[3:0];
      sum = {noise[15:0], noise};
      next_noise();
      maximum = {noise[7:0], noise};
      block_exponent = noise[15:8];
    end
  endtask

  // Requests change right after the start cycle, because the unit must take them in that cycle.
  task automatic run_operation(input reg [211:0] line);
    integer count;
    integer seen;
    begin
      operation = line[3:0];
      sum = line[52:5];
      maximum = line[92:53];
      block_exponent = line[100:93];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      seen = 0;
      for (count = 1; count <= DONE_TIMEOUT && seen == 0; count = count + 1) begin
        scramble_inputs();
        if (done === 1'b1) begin
          seen = count;
        end else begin
          @(negedge clk);
        end
      end
      if (seen == 0) begin
        fail($sformatf("line %0d operation %0d: no done", line_index, line[4:0]));
      end else begin
        if (seen < latency_low[line[3:0]]) begin
          latency_low[line[3:0]] = seen;
        end
        if (seen > latency_high[line[3:0]]) begin
          latency_high[line[3:0]] = seen;
        end
        check_results("at done");
        @(negedge clk);
        if (done !== 1'b0) begin
          fail($sformatf("line %0d: done longer than one cycle", line_index));
        end
      end
    end
  endtask

  task automatic pulse_reset(input integer cycles);
    begin
      reset_n = 1'b0;
      repeat (cycles) @(negedge clk);
      reset_n = 1'b1;
    end
  endtask

  integer gap;

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "tests/cases/unit_scalar";
    end
    $readmemh({folder, "/pivot.hex"}, pivots);
    $readmemh({folder, "/operation.hex"}, operations);
    pivot_count = pivots[0][31:0];
    operation_count = operations[0][31:0];
    if (pivot_count < 1 || pivot_count >= MAX_PIVOTS || operation_count < 1 || operation_count >= MAX_OPERATIONS) begin
      $fatal(1, "bad vector counts %0d %0d", pivot_count, operation_count);
    end
    for (code = 0; code < 16; code = code + 1) begin
      latency_low[code] = DONE_TIMEOUT;
      latency_high[code] = 0;
    end

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    expected = 212'd0;
    @(negedge clk);
    check_results("after reset");
    pivots_running = 1'b1;

    for (line_index = 1; line_index <= operation_count; line_index = line_index + 1) begin
      next_noise();
      for (gap = 0; gap < noise[1:0]; gap = gap + 1) begin
        check_results("between operations");
        if (done !== 1'b0) begin
          fail("done without start");
        end
        scramble_inputs();
        @(negedge clk);
      end
      if (operations[line_index][4:0] == RESET_LINE) begin
        // Half of the resets cut an operation short; its results must not appear.
        if (noise[2]) begin
          operation = noise[7:4];
          sum = {16'd0, noise};
          start = 1'b1;
          @(negedge clk);
          start = 1'b0;
          repeat (noise[11:8]) @(negedge clk);
        end
        pulse_reset(1 + noise[13:12]);
        expected = operations[line_index];
        repeat (2) begin
          if (done !== 1'b0) begin
            fail("done after a reset");
          end
          check_results("after reset");
          @(negedge clk);
        end
      end else begin
        expected = operations[line_index];
        run_operation(operations[line_index]);
      end
    end

    // Remaining pivots, then a reset with pivots in flight
    pivots_wrap = 1'b0;
    while (pivot_next <= pivot_count) begin
      @(negedge clk);
    end
    repeat (PIVOT_LATENCY + 2) @(negedge clk);
    pivot_next = 1;
    repeat (3) @(negedge clk);
    pulse_reset(2);
    pivots_running = 1'b0;
    repeat (PIVOT_LATENCY + 2) @(negedge clk);

    for (code = 0; code < 12; code = code + 1) begin
      $display("operation %0d: done after %0d to %0d cycles", code, latency_low[code], latency_high[code]);
    end
    if (pivots_checked < pivot_count) begin
      fail($sformatf("only %0d of %0d pivots checked", pivots_checked, pivot_count));
    end
    if (errors != 0) begin
      $fatal(1, "SCALAR FAIL, %0d errors", errors);
    end
    $display("SCALAR PASS, %0d pivots, %0d operations", pivots_checked, operation_count);
    $finish;
  end

endmodule
