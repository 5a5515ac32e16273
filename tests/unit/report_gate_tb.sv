// Unit testbench of the report port gate: rpt_valid after the port reset alone
`timescale 1ns/1ps
module report_gate_tb;

  reg clk = 1'b0;
  reg reset_n = 1'b0;
  reg port_reset_n = 1'b0;
  always #1 clk = ~clk;

  wire        report_free;
  reg         report_write = 1'b0;
  reg  [7:0]  report_address = 8'd0;
  reg  [31:0] report_data = 32'd0;
  reg         report_commit = 1'b0;
  reg  [7:0]  report_words = 8'd0;
  wire        rpt_valid;
  reg         rpt_ready = 1'b0;
  wire [63:0] rpt_data;
  wire        rpt_last;
  wire        report_sent;
  wire        output_busy;

  vt_report dut (
    .clk (clk),
    .reset_n (reset_n),
    .port_reset_in_n (port_reset_n),
    .report_free (report_free),
    .report_write (report_write),
    .report_address (report_address),
    .report_data (report_data),
    .report_commit (report_commit),
    .report_words (report_words),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data (rpt_data),
    .rpt_last (rpt_last),
    .report_sent (report_sent),
    .status_output_busy (output_busy)
  );

  integer errors = 0;

  task automatic fail(input string message);
    begin
      $display("ERROR at %0t ps: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // One report of two words, committed and left waiting on a stalled link
  task automatic offer_beat();
    integer k;
    begin
      @(negedge clk);
      for (k = 0; k < 2; k = k + 1) begin
        report_write <= 1'b1;
        report_address <= k[7:0];
        report_data <= 32'hA5A5_0000 + k;
        @(negedge clk);
      end
      report_write <= 1'b0;
      report_commit <= 1'b1;
      report_words <= 8'd2;
      @(negedge clk);
      report_commit <= 1'b0;
      for (k = 0; k < 20 && !rpt_valid; k = k + 1) begin
        @(negedge clk);
      end
      if (!rpt_valid) begin
        fail("no beat offered after the commit");
      end
    end
  endtask

  // The port reset alone, released release_ns after a rising edge. The beat must be gone at
  // once, still gone after the first rising edge and back after the second.
  task automatic port_pulse(input real release_ns);
    begin
      @(posedge clk);
      #0.3;
      port_reset_n = 1'b0;
      #0.05;
      if (rpt_valid !== 1'b0) begin
        fail("rpt_valid high while the port reset is low");
      end
      repeat (4) @(posedge clk);
      #(release_ns);
      port_reset_n = 1'b1;
      @(posedge clk);
      #0.1;
      if (rpt_valid !== 1'b0) begin
        fail($sformatf("rpt_valid back at the first rising edge after a release %.1f ns after an edge", release_ns));
      end
      @(posedge clk);
      #0.1;
      if (rpt_valid !== 1'b1) begin
        fail($sformatf("rpt_valid not back at the second rising edge after a release %.1f ns after an edge", release_ns));
      end
    end
  endtask

  initial begin
    repeat (4) @(posedge clk);
    @(negedge clk);
    reset_n = 1'b1;
    port_reset_n = 1'b1;
    repeat (4) @(posedge clk);

    // Release in the first half of the cycle, then in the second
    offer_beat();
    port_pulse(0.3);
    port_pulse(1.4);

    // The beat is still the one that was offered
    @(negedge clk);
    if (rpt_valid !== 1'b1 || rpt_data !== 64'hA5A5_0001_A5A5_0000 || rpt_last !== 1'b1) begin
      fail($sformatf("beat valid %b data %h last %b after the port resets", rpt_valid, rpt_data, rpt_last));
    end
    rpt_ready = 1'b1;
    @(negedge clk);
    rpt_ready = 1'b0;
    repeat (4) @(posedge clk);
    if (rpt_valid !== 1'b0 || output_busy !== 1'b0) begin
      fail("report not finished after its one beat was taken");
    end

    if (errors == 0) begin
      $display("UNIT PASS report_gate");
    end else begin
      $display("UNIT FAIL report_gate (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #2000;
    $display("UNIT FAIL report_gate: watchdog");
    $finish;
  end

endmodule
