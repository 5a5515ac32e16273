// Report port gate of mutant 20 against the real one. The mutant clocks the first stage of the
// gate on the falling edge (tools/mutants/report_gate_falling.patch). The output flop of the report
// unit is kept with its synchronous clear and a free next value, so the proof covers every way
// the rest of the unit can drive it.
module report_gate_proof (
  input clk,
  input rst_n,
  input next_valid
);

  // core reset synchronizer and the real gate
  wire core_reset_n;
  wire real_enable;

  vt_reset_sync u_rst_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (core_reset_n)
  );

  vt_reset_sync u_port_gate (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .reset_out_n (real_enable)
  );

  // gate of the mutant
  wire clk_n;
  wire mutant_stage1_qn;
  wire mutant_enable;
  assign clk_n = ~clk;

`ifdef CONTROL
  // Control: a gate of one falling-edge stage opens while the output flop may still be set
  DFFASRHQNx1_ASAP7_75t_L u_port_stage2 (
    .CLK    (clk_n),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (mutant_enable)
  );
`else
  DFFASRHQNx1_ASAP7_75t_L u_port_stage1 (
    .CLK    (clk_n),
    .D      (1'b1),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (mutant_stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_L u_port_stage2 (
    .CLK    (clk),
    .D      (mutant_stage1_qn),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (mutant_enable)
  );
`endif

  // output flop of the report unit
  reg output_valid;

  always @(posedge clk) begin
    if (!core_reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= next_valid;
    end
  end

  // Power-up with the reset asserted, then any reset waveform and any clock
  initial assume (!rst_n);

  always @* begin
    assert ((output_valid & mutant_enable) == (output_valid & real_enable));
  end

endmodule
