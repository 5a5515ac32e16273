// Four-state reset check: control outputs known after each reset, stream links closed during rst_n

`timescale 1ns / 1ps

module reset_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;

  wire cov_ready;
  wire rpt_valid;
  wire rpt_last;
  wire [63:0] rpt_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  wire [15:0] scan_out;

  always #0.452 clk = ~clk;
  always #1.25 hclk = ~hclk;

  vaportrail dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .cov_valid(1'b0),
    .cov_ready(cov_ready),
    .cov_data(256'd0),
    .cov_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b1),
    .rpt_data(rpt_data),
    .rpt_last(rpt_last),
    .ahb_hsel(1'b0),
    .ahb_haddr(12'd0),
    .ahb_htrans(2'd0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'd2),
    .ahb_hwdata(32'd0),
    .ahb_hready(1'b1),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  // Checking starts at the first release and is paused while a reset is low.
  reg core_known = 1'b0;
  reg bus_known = 1'b0;
  integer samples = 0;
  integer errors = 0;

  task automatic report_error(input string text);
    errors = errors + 1;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      if (cov_ready !== 1'b0) report_error($sformatf("cov_ready is %b while rst_n is low", cov_ready));
      if (rpt_valid !== 1'b0) report_error($sformatf("rpt_valid is %b while rst_n is low", rpt_valid));
    end
    if (core_known) begin
      samples = samples + 1;
      if ($isunknown(cov_ready)) report_error($sformatf("cov_ready is %b", cov_ready));
      if ($isunknown(rpt_valid)) report_error($sformatf("rpt_valid is %b", rpt_valid));
      if ($isunknown(rpt_last)) report_error($sformatf("rpt_last is %b", rpt_last));
    end
  end

  always @(negedge hclk) begin
    if (bus_known) begin
      samples = samples + 1;
      if ($isunknown(ahb_hreadyout)) report_error($sformatf("ahb_hreadyout is %b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) report_error($sformatf("ahb_hresp is %b", ahb_hresp));
      if ($isunknown(irq)) report_error($sformatf("irq is %b", irq));
    end
  end

  // Each reset stays low for 20 cycles of its own clock and changes between clock edges.
  initial begin
    $display("reset check: both resets from an unknown start");
    #50.3;
    rst_n = 1'b1;
    core_known = 1'b1;
    #7.1;
    hresetn = 1'b1;
    bus_known = 1'b1;
    #300;

    // The link is open here, so the reset must close it before the next clock edge.
    $display("reset check: rst_n alone, cov_ready %b before it", cov_ready);
    rst_n = 1'b0;
    core_known = 1'b0;
    #0.1;
    if (cov_ready !== 1'b0) report_error($sformatf("cov_ready is %b just after rst_n falls", cov_ready));
    if (rpt_valid !== 1'b0) report_error($sformatf("rpt_valid is %b just after rst_n falls", rpt_valid));
    #18.2;
    rst_n = 1'b1;
    core_known = 1'b1;
    #300;

    $display("reset check: hresetn alone");
    hresetn = 1'b0;
    bus_known = 1'b0;
    #50.6;
    hresetn = 1'b1;
    bus_known = 1'b1;
    #300;

    if (errors != 0 || samples == 0) begin
      $display("RESET FAIL: %0d errors in %0d samples", errors, samples);
      $fatal(1);
    end
    $display("RESET PASS: %0d samples, no unknown control output after reset", samples);
    $finish;
  end

endmodule
