// Unit testbench of the memory, clock-gate and synchronizer wrappers
`timescale 1ns/1ps
module wrappers_tb;

  reg clk = 1'b0;
  always #1 clk = ~clk;

  integer errors = 0;

  task automatic fail(input string message);
    begin
      $display("ERROR at %0t: %s", $time, message);
      errors = errors + 1;
    end
  endtask

  // memories
  reg         ram_enable = 1'b0;
  reg         ram_write = 1'b0;
  reg  [7:0]  ram_address = 8'd0;
  reg  [63:0] ram_data = 64'd0;
  wire [63:0] ram64_read;
  wire [31:0] ram32_read;
  reg         file_read_enable = 1'b0;
  reg  [6:0]  file_read_address = 7'd0;
  reg         file_write_enable = 1'b0;
  reg  [6:0]  file_write_address = 7'd0;
  wire [63:0] file_read;

  vt_ram_256x64 u_ram64 (
    .clk (clk), .enable (ram_enable), .write (ram_write), .address (ram_address),
    .write_data (ram_data), .read_data (ram64_read)
  );

  vt_ram_256x32 u_ram32 (
    .clk (clk), .enable (ram_enable), .write (ram_write), .address (ram_address),
    .write_data (ram_data[31:0]), .read_data (ram32_read)
  );

  vt_regfile_128x64 u_file (
    .clk (clk), .read_enable (file_read_enable), .read_address (file_read_address), .read_data (file_read),
    .write_enable (file_write_enable), .write_address (file_write_address), .write_data (ram_data)
  );

  function automatic [63:0] pattern(input integer address);
    return {address[7:0] * 8'd37, 24'hA5C3E1, address[7:0], 24'h5A3C1E} ^ {2{32'h0F0F0000 + address}};
  endfunction

  // clock gate and synchronizers
  reg  gate_reset_n = 1'b0;
  reg  gate_enable = 1'b0;
  reg  scan_en = 1'b0;
  wire gated_clk;
  integer gated_edges = 0;

  vt_clock_gate u_gate (
    .clk (clk), .reset_n (gate_reset_n), .enable (gate_enable), .scan_en (scan_en), .gated_clk (gated_clk)
  );

  always @(posedge gated_clk) begin
    gated_edges = gated_edges + 1;
  end

  reg  [2:0] sync_in = 3'd0;
  wire [2:0] sync_out;
  reg        reset_in_n = 1'b0;
  wire       reset_out_n;

  vt_sync #(.WIDTH(3)) u_sync (.clk (clk), .d (sync_in), .q (sync_out));
  vt_reset_sync u_reset (.clk (clk), .reset_in_n (reset_in_n), .reset_out_n (reset_out_n));

  integer k;
  integer count_before;
  reg [63:0] expected;

  initial begin
    // 256x64 and 256x32: write every word, then read each back at the second edge after its address
    for (k = 0; k < 256; k = k + 1) begin
      @(negedge clk);
      ram_enable <= 1'b1;
      ram_write <= 1'b1;
      ram_address <= k[7:0];
      ram_data <= pattern(k);
    end
    @(negedge clk);
    ram_write <= 1'b0;
    for (k = 0; k < 258; k = k + 1) begin
      ram_address <= (255 - k);
      ram_enable <= (k < 256);
      @(posedge clk);
      if (k >= 1 && k <= 256) begin
        #0.1;
        expected = pattern(256 - k);
        if (ram64_read !== expected) begin
          fail($sformatf("256x64 word %0d read %h", 256 - k, ram64_read));
        end
        if (ram32_read !== expected[31:0]) begin
          fail($sformatf("256x32 word %0d read %h", 256 - k, ram32_read));
        end
      end
      @(negedge clk);
    end

    // 128x64: a word written at one edge is read at the next edge
    for (k = 0; k < 128; k = k + 1) begin
      @(negedge clk);
      file_write_enable <= 1'b1;
      file_write_address <= k[6:0];
      ram_data <= pattern(k + 1000);
      file_read_enable <= (k > 0);
      file_read_address <= k[6:0] - 7'd1;
      @(posedge clk);
      if (k >= 2) begin
        #0.1;
        if (file_read !== pattern(k + 1000 - 2)) begin
          fail($sformatf("128x64 word %0d read %h", k - 2, file_read));
        end
      end
    end
    @(negedge clk);
    file_write_enable <= 1'b0;
    file_read_enable <= 1'b0;

    // clock gate: open during reset, closed without enable, open with enable or scan_en
    count_before = gated_edges;
    repeat (4) @(posedge clk);
    #0.1;
    if (gated_edges - count_before < 3) begin
      fail("gated clock stopped during reset");
    end
    @(negedge clk);
    gate_reset_n = 1'b1;
    @(negedge clk);
    count_before = gated_edges;
    repeat (4) @(posedge clk);
    #0.1;
    if (gated_edges != count_before) begin
      fail("gated clock ran without enable");
    end
    @(negedge clk);
    gate_enable = 1'b1;
    count_before = gated_edges;
    repeat (4) @(posedge clk);
    #0.1;
    if (gated_edges - count_before != 4) begin
      fail($sformatf("gated clock gave %0d edges of 4 with enable", gated_edges - count_before));
    end
    @(negedge clk);
    gate_enable = 1'b0;
    scan_en = 1'b1;
    count_before = gated_edges;
    repeat (4) @(posedge clk);
    #0.1;
    if (gated_edges - count_before != 4) begin
      fail($sformatf("gated clock gave %0d edges of 4 in scan shift", gated_edges - count_before));
    end

    // synchronizer: two edges of latency
    @(negedge clk);
    sync_in = 3'b101;
    @(posedge clk);
    #0.1;
    if (sync_out == 3'b101) begin
      fail("synchronizer passed a bit after one edge");
    end
    @(posedge clk);
    #0.1;
    if (sync_out != 3'b101) begin
      fail("synchronizer did not pass a bit after two edges");
    end

    // reset synchronizer: released on the second edge, asserted at once
    repeat (2) @(posedge clk);
    @(negedge clk);
    reset_in_n = 1'b1;
    @(posedge clk);
    #0.1;
    if (reset_out_n) begin
      fail("reset released after one edge");
    end
    @(posedge clk);
    #0.1;
    if (!reset_out_n) begin
      fail("reset not released after two edges");
    end
    #0.3;
    reset_in_n = 1'b0;
    #0.1;
    if (reset_out_n) begin
      fail("reset not asserted at once");
    end

    if (errors == 0) begin
      $display("UNIT PASS wrappers");
    end else begin
      $display("UNIT FAIL wrappers (%0d errors)", errors);
    end
    $finish;
  end

endmodule
