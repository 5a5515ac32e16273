// Unit testbench of vt_registers: register map, error responses, both crossings and each reset alone
`timescale 1ps/1ps
module registers_tb;

  reg clk = 1'b0;
  reg hclk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  always #452 clk = ~clk;
  always #1250 hclk = ~hclk;

  wire rst_sync_n;
  wire hreset_sync_n;

  vt_reset_sync u_rst_clk (.clk(clk), .reset_in_n(rst_n), .reset_out_n(rst_sync_n));
  vt_reset_sync u_rst_hclk (.clk(hclk), .reset_in_n(hresetn), .reset_out_n(hreset_sync_n));

  reg         ahb_hsel = 1'b0;
  reg  [11:0] ahb_haddr = 12'd0;
  reg  [1:0]  ahb_htrans = 2'd0;
  reg         ahb_hwrite = 1'b0;
  reg  [2:0]  ahb_hsize = 3'd2;
  reg  [31:0] ahb_hwdata = 32'd0;
  wire [31:0] ahb_hrdata;
  wire        ahb_hreadyout;
  wire        ahb_hresp;
  wire        irq;

  wire [2:0]  cfg_keep_m1;
  wire [1:0]  cfg_layers_m1;
  wire        cfg_enable;
  wire        cfg_landed;

  reg         status_report_open = 1'b1;
  reg         status_output_busy = 1'b0;
  reg  [31:0] counters [0:6];
  reg         report_done = 1'b0;
  reg         malformed = 1'b0;

  vt_registers dut (
    .hclk (hclk),
    .hreset_n (hreset_sync_n),
    .bus_reset_in_n (hresetn),
    .core_reset_in_n (rst_n),
    .ahb_hsel (ahb_hsel),
    .ahb_haddr (ahb_haddr),
    .ahb_htrans (ahb_htrans),
    .ahb_hwrite (ahb_hwrite),
    .ahb_hsize (ahb_hsize),
    .ahb_hwdata (ahb_hwdata),
    .ahb_hready (ahb_hreadyout),
    .ahb_hrdata (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp (ahb_hresp),
    .irq (irq),
    .clk (clk),
    .reset_n (rst_sync_n),
    .cfg_keep_m1 (cfg_keep_m1),
    .cfg_layers_m1 (cfg_layers_m1),
    .cfg_enable (cfg_enable),
    .cfg_landed (cfg_landed),
    .status_report_open (status_report_open),
    .status_output_busy (status_output_busy),
    .report_count (counters[0]),
    .subband_cycles (counters[1]),
    .report_cycles (counters[2]),
    .crossing_count (counters[3]),
    .malformed_count (counters[4]),
    .weak_reference_count (counters[5]),
    .cold_seed_count (counters[6]),
    .report_done (report_done),
    .malformed (malformed)
  );

  integer errors = 0;

  task automatic fail(input string message);
    begin
      $display("ERROR at %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // protocol checks on every hclk edge
  reg previous_error_first = 1'b0;
  always @(posedge hclk) begin
    if ($time > 10000 && $isunknown({ahb_hreadyout, ahb_hresp, ahb_hrdata, irq})) begin
      fail("unknown AHB output");
    end
    if (previous_error_first && !(ahb_hresp && ahb_hreadyout)) begin
      fail("ERROR response not completed in its second cycle");
    end
    previous_error_first <= ahb_hresp && !ahb_hreadyout && hresetn;
    if (!hresetn && (!ahb_hreadyout || ahb_hresp || ahb_hrdata != 32'd0)) begin
      fail("bus outputs not idle while hresetn is low");
    end
    if (ahb_hreadyout && !ahb_hresp && ahb_hrdata != 32'd0 && !read_completing) begin
      fail("hrdata not zero outside a read's last cycle");
    end
  end

  // AHB-Lite master: one transfer at a time
  reg     read_completing = 1'b0;
  integer wait_cycles;

  task automatic transfer(input reg write, input [11:0] address, input [2:0] size, input [31:0] data,
                          output reg [31:0] read_value, output reg response);
    begin
      @(negedge hclk);
      ahb_hsel <= 1'b1;
      ahb_htrans <= 2'b10;
      ahb_haddr <= address;
      ahb_hwrite <= write;
      ahb_hsize <= size;
      @(posedge hclk);
      while (!ahb_hreadyout) @(posedge hclk);
      @(negedge hclk);
      ahb_hsel <= 1'b0;
      ahb_htrans <= 2'b00;
      ahb_haddr <= 12'hFFF;
      ahb_hwdata <= write ? data : 32'hBAD0BAD0;
      read_completing <= !write;
      wait_cycles = 0;
      @(posedge hclk);
      while (!ahb_hreadyout) begin
        wait_cycles = wait_cycles + 1;
        @(posedge hclk);
      end
      read_value = ahb_hrdata;
      response = ahb_hresp;
      @(negedge hclk);
      read_completing <= 1'b0;
      ahb_hwdata <= 32'hBAD0BAD0;
    end
  endtask

  reg [31:0] value;
  reg        response;

  task automatic write_ok(input [11:0] address, input [31:0] data);
    begin
      transfer(1'b1, address, 3'd2, data, value, response);
      if (response) begin
        fail($sformatf("write %h answered ERROR", address));
      end
    end
  endtask

  task automatic read_expect(input [11:0] address, input [31:0] expected);
    begin
      transfer(1'b0, address, 3'd2, 32'd0, value, response);
      if (response) begin
        fail($sformatf("read %h answered ERROR", address));
      end else if (value != expected) begin
        fail($sformatf("read %h gave %h, expected %h", address, value, expected));
      end
    end
  endtask

  task automatic expect_error(input reg write, input [11:0] address, input [2:0] size);
    begin
      transfer(write, address, size, 32'hFFFFFFFF, value, response);
      if (!response) begin
        fail($sformatf("%s %h size %0d answered OKAY", write ? "write" : "read", address, size));
      end else if (wait_cycles != 1) begin
        fail($sformatf("%s %h size %0d: ERROR after %0d wait cycles", write ? "write" : "read", address, size, wait_cycles));
      end
    end
  endtask

  task automatic wait_landed;
    integer polls;
    begin
      polls = 0;
      value = 32'd0;
      while (polls < 40 && value[1] == 1'b0) begin
        transfer(1'b0, 12'h010, 3'd2, 32'd0, value, response);
        polls = polls + 1;
      end
      if (value[1] == 1'b0) begin
        fail("configuration never landed");
      end
    end
  endtask

  task automatic check_core_configuration(input [31:0] expected);
    begin
      @(posedge clk);
      if (!cfg_landed) begin
        fail("cfg_landed low after STATUS showed the configuration landed");
      end
      if ({cfg_enable, cfg_layers_m1, cfg_keep_m1} != {expected[8], expected[5:4], expected[2:0]}) begin
        fail($sformatf("core configuration %b, expected from %h", {cfg_enable, cfg_layers_m1, cfg_keep_m1}, expected));
      end
    end
  endtask

  task automatic pulse_event(input integer which);
    begin
      @(negedge clk);
      if (which == 0) begin
        report_done <= 1'b1;
      end else begin
        malformed <= 1'b1;
      end
      @(negedge clk);
      report_done <= 1'b0;
      malformed <= 1'b0;
    end
  endtask

  integer k;
  integer edges;
  integer landed_falls = 0;
  reg     landed_before = 1'b0;

  always @(posedge clk) begin
    if ($time > 10000 && $isunknown({cfg_landed, cfg_enable, cfg_layers_m1, cfg_keep_m1})) begin
      fail("unknown configuration output");
    end
    landed_before <= cfg_landed;
    if (landed_before && !cfg_landed) begin
      landed_falls = landed_falls + 1;
    end
  end

  initial begin
    for (k = 0; k < 7; k = k + 1) begin
      counters[k] = 32'h1000_0000 * (k + 1) + k * 32'h0101;
    end
    repeat (6) @(posedge hclk);
    #100;
    rst_n = 1'b1;
    #300;
    hresetn = 1'b1;
    repeat (12) @(posedge hclk);

    // map after both resets
    write_ok(12'h008, 32'hFFFFFFFF);
    read_expect(12'h008, 32'd0);
    read_expect(12'h000, 32'h5654_0100);
    read_expect(12'h004, 32'h0000_0137);
    read_expect(12'h00C, 32'd0);
    wait_landed();
    check_core_configuration(32'h137);
    for (k = 0; k < 7; k = k + 1) begin
      read_expect(12'h014 + 4 * k, counters[k]);
    end
    read_expect(12'h010, 32'h0000_0003);
    status_output_busy = 1'b1;
    status_report_open = 1'b0;
    read_expect(12'h010, 32'h0000_0006);
    write_ok(12'h004, 32'hFFFF_FFFF);
    read_expect(12'h004, 32'h0000_0137);
    write_ok(12'h004, 32'h0000_0124);
    read_expect(12'h004, 32'h0000_0124);
    wait_landed();
    check_core_configuration(32'h124);
    write_ok(12'h00C, 32'hFFFF_FFF5);
    read_expect(12'h00C, 32'h0000_0005);

    // errors
    expect_error(1'b0, 12'h000, 3'd0);
    expect_error(1'b0, 12'h004, 3'd1);
    expect_error(1'b1, 12'h004, 3'd3);
    expect_error(1'b0, 12'h006, 3'd2);
    expect_error(1'b1, 12'h009, 3'd2);
    expect_error(1'b0, 12'h030, 3'd2);
    expect_error(1'b1, 12'h030, 3'd2);
    expect_error(1'b0, 12'hFFC, 3'd2);
    expect_error(1'b0, 12'h040, 3'd2);
    expect_error(1'b1, 12'h000, 3'd2);
    for (k = 0; k < 8; k = k + 1) begin
      expect_error(1'b1, 12'h010 + 4 * k, 3'd2);
    end
    read_expect(12'h004, 32'h0000_0124);

    // interrupt events
    pulse_event(0);
    repeat (16) @(posedge hclk);
    read_expect(12'h008, 32'h0000_0001);
    if (!irq) begin
      fail("irq low with REPORT_DONE enabled and set");
    end
    pulse_event(1);
    repeat (16) @(posedge hclk);
    read_expect(12'h008, 32'h0000_0003);
    write_ok(12'h008, 32'h0000_0001);
    read_expect(12'h008, 32'h0000_0002);
    repeat (2) @(posedge hclk);
    if (irq) begin
      fail("irq high with only a masked bit set");
    end
    write_ok(12'h008, 32'h0000_0002);

    // core reset alone, with a configuration write in flight and both event toggles at 1
    write_ok(12'h008, 32'h0000_0007);
    fork
      write_ok(12'h004, 32'h0000_0111);
      begin
        repeat (2) @(posedge clk);
        #50;
        rst_n = 1'b0;
      end
    join
    repeat (4) @(posedge hclk);
    expect_error(1'b0, 12'h014, 3'd2);
    expect_error(1'b0, 12'h010, 3'd2);
    write_ok(12'h004, 32'h0000_0101);
    read_expect(12'h004, 32'h0000_0101);
    read_expect(12'h008, 32'h0000_0004);
    if (cfg_landed) begin
      fail("cfg_landed high while the core is in reset");
    end
    @(negedge clk);
    #100;
    rst_n = 1'b1;
    // an access in the first cycle after rst_n rises
    expect_error(1'b0, 12'h018, 3'd2);
    repeat (8) @(posedge hclk);
    wait_landed();
    check_core_configuration(32'h101);
    read_expect(12'h014, counters[0]);
    write_ok(12'h008, 32'h0000_0004);
    read_expect(12'h008, 32'h0000_0000);

    // core reset during a core-register read
    fork
      begin
        transfer(1'b0, 12'h020, 3'd2, 32'd0, value, response);
        if (!response) begin
          fail("core read across a core reset answered OKAY");
        end
      end
      begin
        @(posedge hclk);
        @(posedge hclk);
        #600;
        rst_n = 1'b0;
      end
    join
    repeat (3) @(posedge clk);
    #100;
    rst_n = 1'b1;
    repeat (10) @(posedge hclk);
    read_expect(12'h020, counters[3]);
    wait_landed();
    check_core_configuration(32'h101);
    write_ok(12'h008, 32'h0000_0007);

    // hresetn alone, with a configuration transfer in flight and both event toggles at 1
    pulse_event(0);
    pulse_event(1);
    repeat (16) @(posedge hclk);
    write_ok(12'h008, 32'h0000_0007);
    landed_falls = 0;
    fork
      write_ok(12'h004, 32'h0000_0132);
      begin
        repeat (3) @(posedge hclk);
        #300;
        hresetn = 1'b0;
      end
    join
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    repeat (2) @(posedge hclk);
    // an address phase while hresetn is low takes no effect
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h00C;
    ahb_hwrite <= 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hwdata <= 32'h0000_0007;
    @(posedge hclk);
    // a write offered in the first cycle after hresetn rises is held and then performed
    #300;
    hresetn = 1'b1;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwdata <= 32'h0000_0003;
    if (ahb_hreadyout) begin
      fail("hreadyout high in the data phase of a transfer taken during the internal reset");
    end
    edges = 0;
    @(posedge hclk);
    while (!ahb_hreadyout && edges < 10) begin
      edges = edges + 1;
      @(posedge hclk);
    end
    if (ahb_hresp) begin
      fail("first write after hresetn answered ERROR");
    end
    if (edges < 1) begin
      fail("first write after hresetn not held until the internal reset ended");
    end
    @(negedge hclk);
    ahb_hwdata <= 32'hBAD0BAD0;
    read_expect(12'h00C, 32'h0000_0003);
    read_expect(12'h004, 32'h0000_0137);
    read_expect(12'h008, 32'h0000_0000);
    wait_landed();
    check_core_configuration(32'h137);
    if (landed_falls == 0) begin
      fail("cfg_landed did not drop on a bus reset");
    end

    // a read offered in the first cycle after hresetn rises, and an idle release
    @(negedge hclk);
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #300;
    hresetn = 1'b1;
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_haddr <= 12'h000;
    ahb_hwrite <= 1'b0;
    @(posedge hclk);
    @(negedge hclk);
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    read_completing <= 1'b1;
    @(posedge hclk);
    while (!ahb_hreadyout) @(posedge hclk);
    if (ahb_hresp || ahb_hrdata != 32'h5654_0100) begin
      fail("first read after hresetn");
    end
    @(negedge hclk);
    read_completing <= 1'b0;
    hresetn = 1'b0;
    repeat (4) @(posedge hclk);
    #300;
    hresetn = 1'b1;
    for (k = 0; k < 6; k = k + 1) begin
      @(posedge hclk);
      if (!ahb_hreadyout) begin
        fail("hreadyout low after hresetn with an idle bus");
      end
    end
    wait_landed();
    read_expect(12'h008, 32'h0000_0000);

    if (errors == 0) begin
      $display("UNIT PASS registers");
    end else begin
      $display("UNIT FAIL registers (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #20000000;
    $display("UNIT FAIL registers: watchdog");
    $finish;
  end

endmodule
