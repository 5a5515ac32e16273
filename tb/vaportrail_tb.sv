// Top-level testbench of vaportrail
`timescale 1ns/1ps

module vaportrail_tb;

  // Run selection
  string test = "workload";
  int unsigned seed;
  real period_ns = 0.904224;
  real hclk_half_ns = 1.25;
  real hclk_offset_ns;

  // Clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // Covariance link
  logic cov_valid = 1'b0;
  wire cov_ready;
  logic [255:0] cov_data = '0;
  logic cov_last = 1'b0;

  // Report link
  wire rpt_valid;
  logic rpt_ready = 1'b0;
  wire [63:0] rpt_data;
  wire rpt_last;

  // AHB-Lite, with room for a second slave's wait states on hready
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire [31:0] ahb_hrdata;
  wire ahb_hreadyout;
  wire ahb_hresp;
  wire irq;
  logic other_slave_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  // Scan stays off
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  vaportrail dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .cov_valid     (cov_valid),
    .cov_ready     (cov_ready),
    .cov_data      (cov_data),
    .cov_last      (cov_last),
    .rpt_valid     (rpt_valid),
    .rpt_ready     (rpt_ready),
    .rpt_data      (rpt_data),
    .rpt_last      (rpt_last),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  `include "tb/bench_common.svh"
  `include "tb/bench_stream.svh"
  `include "tb/bench_ahb.svh"
  `include "tb/bench_runs.svh"
  `include "tb/bench_numerics.svh"
  `include "tb/bench_bus_rules.svh"

  // Plusargs, seed and the hclk phase
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed))
      seed = name_hash(test);
    rng_state = (seed * 32'h9E37_79B9) ^ 32'h5A5A_1234;
    if (rng_state == 0)
      rng_state = 32'h1;
    hclk_offset_ns = (name_hash(test) ^ (seed * 32'h85EB_CA6B)) % 2500 / 1000.0;
    $display("run %s seed %0d clk period %.6f ns hclk offset %.3f ns", test, seed, period_ns, hclk_offset_ns);
  end

  // clk from +period_ns
  initial begin
    #(0.001);
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk at 400 MHz with a run-dependent phase
  initial begin
    #(0.001);
    #(hclk_offset_ns);
    forever #(hclk_half_ns) hclk = ~hclk;
  end

  // Run dispatch, one process a run to keep each compiled process small
  initial begin
    #(0.002);
    if (!(test inside {"workload", "gaps", "reset_core", "reset_bus", "buffers", "malformed", "registers",
                       "crossing", "report_stall", "report_data", "bus_rules"})) begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "workload") begin
      run_workload();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "gaps") begin
      run_gaps();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "reset_core") begin
      run_reset_core();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "reset_bus") begin
      run_reset_bus();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "buffers") begin
      run_buffers();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "malformed") begin
      run_malformed();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "registers") begin
      run_registers();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "crossing") begin
      run_crossing();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "report_stall") begin
      run_report_stall();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "report_data") begin
      run_empty_layer();
      run_layer_strength();
      finish_run();
    end
  end

  initial begin
    #(0.002);
    if (test == "bus_rules") begin
      run_report_open();
      run_config_queue();
      finish_run();
    end
  end

  // Overall time limit
  initial begin
    #(0.002);
    #(run_limit_ns(test));
    fail($sformatf("watchdog: run still busy after %.0f ns", run_limit_ns(test)));
    finish_run();
  end

endmodule
