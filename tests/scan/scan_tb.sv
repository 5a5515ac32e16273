// Shift simulation of the stitched netlist through all sixteen scan chains

`timescale 1ns / 1ps

module scan_tb;

  localparam integer CHAINS = 16;
  localparam integer PATTERN_BITS = 300;
  localparam integer MAX_LENGTH = 4096;

  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg hresetn = 1'b0;
  reg scan_en = 1'b1;
  reg [15:0] scan_in = 16'h0000;
  wire [15:0] scan_out;

  wire cov_ready;
  wire rpt_valid;
  wire rpt_last;
  wire [63:0] rpt_data;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;

  // Both clock ports carry the 10 ns test clock in shift.
  always #5 clk = ~clk;

  vaportrail dut (
    .clk(clk),
    .rst_n(rst_n),
    .hclk(clk),
    .hresetn(hresetn),
    .cov_valid(1'b0),
    .cov_ready(cov_ready),
    .cov_data(256'd0),
    .cov_last(1'b0),
    .rpt_valid(rpt_valid),
    .rpt_ready(1'b0),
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
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table: one line a chain with its index, length and inversion
  integer length [CHAINS];
  integer inverted [CHAINS];
  reg [MAX_LENGTH + PATTERN_BITS:0] sent [CHAINS];
  reg [15:0] lfsr [CHAINS];
  integer mismatches [CHAINS];
  integer checked [CHAINS];

  string table_file;
  integer table_handle;
  integer index;
  integer chain;
  integer cycle;
  integer cycles;
  integer items;
  integer failed;
  integer first_bad [CHAINS];

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $fatal(1);
    end
    table_handle = $fopen(table_file, "r");
    if (table_handle == 0) begin
      $display("SCAN FAIL: cannot read %s", table_file);
      $fatal(1);
    end
    cycles = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      items = $fscanf(table_handle, "%d %d %d\n", index, length[chain], inverted[chain]);
      if (items != 3 || index != chain || length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL: bad line %0d in %s", chain, table_file);
        $fatal(1);
      end
      if (length[chain] > cycles) cycles = length[chain];
      // A different nonzero seed for every chain, so the chains carry different sequences
      lfsr[chain] = 16'hACE1 ^ (16'h0F13 * (chain + 1));
      mismatches[chain] = 0;
      checked[chain] = 0;
      first_bad[chain] = -1;
    end
    $fclose(table_handle);
    cycles = cycles + PATTERN_BITS;

    // Resets asserted for a few cycles, then released with the clock running
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (4) @(negedge clk);

    // Bit k enters at rising edge k and leaves the chain's last flop after edge k + length - 1.
    for (cycle = 1; cycle <= cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      @(negedge clk);
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          checked[chain] = checked[chain] + 1;
          if (scan_out[chain] !== (sent[chain][cycle - length[chain] + 1] ^ inverted[chain][0])) begin
            mismatches[chain] = mismatches[chain] + 1;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
    end

    failed = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %2d: %4d flops, %s, %0d bits checked, %0d mismatches%s %s", chain, length[chain],
               inverted[chain] ? "inverting    " : "not inverting", checked[chain], mismatches[chain],
               first_bad[chain] < 0 ? "" : $sformatf(" (first at cycle %0d)", first_bad[chain]),
               mismatches[chain] == 0 && checked[chain] > 0 ? "PASS" : "FAIL");
      if (mismatches[chain] != 0 || checked[chain] == 0) failed = failed + 1;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
