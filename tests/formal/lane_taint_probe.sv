// The taint of lane_taint.sv on the real block's lane 6 stream in simulation, bound into the
// block beside the top-level testbench. It shows that the states the stream proof covers are
// reached: the mutant's write passes row 25 by, and its row sum, held entry, gather register and
// products are tainted in every factorization, while no command uses a tainted value. The probe
// passes when each kind of taint was seen and no use happened. With PROBE_CONTROL it follows row 0
// (lane 0, slot 0) instead, whose passed-by column entry the pivot loop reads, and must fail.
module lane_taint_probe (
  input        clk,
  input        reset_n,
  input        scan_en,
  input [40:0] command,
  input [35:0] stage_2,
  input [7:0]  stage_4,
  input [17:0] stage_5,
  input [29:0] stage_6,
  input [3:0]  gather_lane
);

`ifdef PROBE_CONTROL
  localparam LANE = 0;
  localparam SLOT = 0;
`else
  localparam LANE = 6;
  localparam SLOT = 3;
`endif

  wire product_use;
  wire start_use;
  wire write_use;

  lane_taint #(.LANE(LANE), .SLOT(SLOT)) u_taint (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .command     (command),
    .stage_2     (stage_2),
    .stage_4     (stage_4),
    .stage_5     (stage_5),
    .stage_6     (stage_6),
    .product_use (product_use),
    .start_use   (start_use),
    .write_use   (write_use)
  );

  wire gather_use = (gather_lane == LANE) & u_taint.gather;

  integer cycles = 0;
  integer row_sets = 0;
  integer held_sets = 0;
  integer gather_sets = 0;
  integer product_sets = 0;
  integer lane_gathers = 0;
  integer uses = 0;
  reg     row_before = 1'b0;
  reg     held_before = 1'b0;
  reg     gather_before = 1'b0;
  reg     product_before = 1'b0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    row_before <= u_taint.row;
    held_before <= u_taint.held;
    gather_before <= u_taint.gather;
    product_before <= u_taint.mac_5;
    if (u_taint.row & ~row_before) row_sets <= row_sets + 1;
    if (u_taint.held & ~held_before) held_sets <= held_sets + 1;
    if (u_taint.gather & ~gather_before) gather_sets <= gather_sets + 1;
    if (u_taint.mac_5 & ~product_before) product_sets <= product_sets + 1;
    if (reset_n & (gather_lane == LANE)) lane_gathers <= lane_gathers + 1;
    if (reset_n & (product_use | start_use | write_use | gather_use)) begin
      if (uses < 5) begin
        $display("PROBE use at %0t ps: product %0d, start %0d, write %0d, gather %0d", $time, product_use,
                 start_use, write_use, gather_use);
      end
      uses <= uses + 1;
    end
  end

  final begin
    $display("PROBE lane %0d slot %0d: %0d cycles; taint set on the row %0d times, the held entry %0d, the gather register %0d, the products %0d; %0d gathers of the lane; %0d uses",
             LANE, SLOT, cycles, row_sets, held_sets, gather_sets, product_sets, lane_gathers, uses);
    if ((uses == 0) && (row_sets > 0) && (held_sets > 0) && (gather_sets > 0) && (product_sets > 0) && (lane_gathers > 0)) begin
      $display("PROBE PASS");
    end else begin
      $display("PROBE FAIL");
    end
  end

endmodule

bind vaportrail lane_taint_probe u_lane_taint_probe (
  .clk         (clk),
  .reset_n     (rst_sync_n),
  .scan_en     (scan_en),
  .command     (lane_command),
  .stage_2     (lane_stage_2),
  .stage_4     (lane_stage_4),
  .stage_5     (lane_stage_5),
  .stage_6     (lane_stage_6),
  .gather_lane (gather_lane)
);
