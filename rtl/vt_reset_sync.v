// Reset synchronizer: asserted asynchronously, released on the second clock edge
module vt_reset_sync (
  input  clk,
  input  reset_in_n,
  output reset_out_n
);

  // The kit flop has QN only, so the first stage resets through RESETN (QN high) and the
  // second through SETN (QN low). That keeps the chain free of inverters between stages.
  wire stage1_qn;

  DFFASRHQNx1_ASAP7_75t_L u_stage1 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (reset_in_n),
    .SETN   (1'b1),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (reset_in_n),
    .QN     (reset_out_n)
  );

endmodule
