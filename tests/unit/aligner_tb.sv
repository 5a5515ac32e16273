// Unit testbench of vt_aligner against the model's rotation factors
`timescale 1ns / 1ps

module aligner_tb;

  localparam LATENCY = 19;
  localparam MAX_LINES = 4096;

  reg clk = 1'b0;
  always #0.5 clk = ~clk;

  reg        reset_n = 1'b0;
  reg        align_request = 1'b0;
  reg [35:0] align_reference = 36'd0;
  wire        align_valid;
  wire [35:0] align_factor;
  wire        align_weak;

  vt_aligner dut (
    .clk             (clk),
    .reset_n         (reset_n),
    .scan_en         (1'b0),
    .align_request   (align_request),
    .align_reference (align_reference),
    .align_valid     (align_valid),
    .align_factor    (align_factor),
    .align_weak      (align_weak)
  );

  reg [79:0] vectors [0:MAX_LINES-1];
  integer    count;
  integer    index;
  integer    errors = 0;
  integer    cycle = 0;
  integer    valid_count = 0;
  integer    weak_count = 0;
  integer    wait_cycles;
  reg [31:0] noise = 32'h1234_5679;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (align_valid) begin
      valid_count <= valid_count + 1;
    end
  end

  task automatic next_noise;
    begin
      noise = {noise[30:0], noise[31] ^ noise[21] ^ noise[1] ^ noise[0]};
    end
  endtask

  // Request, then check the factor at exactly the fixed latency. The reference
  // changes right after the request cycle, because it is only used in that cycle.
  task automatic run_case(input integer line, input reg release_reset);
    integer start;
    integer seen;
    begin
      @(negedge clk);
      if (release_reset) begin
        reset_n = 1'b1;
      end
      align_request = 1'b1;
      align_reference = vectors[line][35:0];
      start = cycle;
      @(negedge clk);
      align_request = 1'b0;
      seen = 0;
      for (wait_cycles = 1; wait_cycles <= LATENCY + 4; wait_cycles = wait_cycles + 1) begin
        next_noise();
        align_reference = {noise[3:0], noise};
        if (align_valid) begin
          seen = seen + 1;
          if (wait_cycles != LATENCY) begin
            $display("FAIL line %0d: align_valid %0d cycles after the request", line, wait_cycles);
            errors = errors + 1;
          end
          if (align_factor !== vectors[line][71:36] || align_weak !== vectors[line][72]) begin
            $display("FAIL line %0d: reference %h factor %h weak %b, expected %h %b", line,
                     vectors[line][35:0], align_factor, align_weak, vectors[line][71:36],
                     vectors[line][72]);
            errors = errors + 1;
          end
          weak_count = weak_count + align_weak;
        end
        @(negedge clk);
      end
      if (seen != 1) begin
        $display("FAIL line %0d: align_valid seen %0d times (start cycle %0d)", line, seen, start);
        errors = errors + 1;
      end
      if (align_factor !== vectors[line][71:36] || align_weak !== vectors[line][72]) begin
        $display("FAIL line %0d: factor not held", line);
        errors = errors + 1;
      end
    end
  endtask

  initial begin
    $readmemh("tests/cases/unit_compression/aligner.hex", vectors);
    count = vectors[0][31:0];
    if (count < 1 || count >= MAX_LINES) begin
      $fatal(1, "aligner.hex: bad count %0d", count);
    end

    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    @(negedge clk);
    if (align_valid !== 1'b0 || align_weak !== 1'b0 || align_factor !== {18'd0, 18'd65536}) begin
      $display("FAIL: outputs after reset");
      errors = errors + 1;
    end

    for (index = 1; index <= count; index = index + 1) begin
      run_case(index, 1'b0);
    end

    // A reset during a computation leaves no result behind
    @(negedge clk);
    align_request = 1'b1;
    align_reference = vectors[2][35:0];
    @(negedge clk);
    align_request = 1'b0;
    repeat (10) @(negedge clk);
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    reset_n = 1'b1;
    for (wait_cycles = 0; wait_cycles < 2 * LATENCY; wait_cycles = wait_cycles + 1) begin
      if (align_valid !== 1'b0) begin
        $display("FAIL: align_valid after a reset during the computation");
        errors = errors + 1;
      end
      @(negedge clk);
    end

    // Requested in the first cycle after the reset ends
    reset_n = 1'b0;
    repeat (4) @(negedge clk);
    run_case(5, 1'b1);

    if (valid_count != count + 1) begin
      $display("FAIL: %0d results for %0d requests", valid_count, count + 1);
      errors = errors + 1;
    end
    if (errors != 0) begin
      $fatal(1, "ALIGNER FAIL, %0d errors", errors);
    end
    $display("ALIGNER PASS, %0d references, %0d weak", count + 1, weak_count);
    $finish;
  end

endmodule
