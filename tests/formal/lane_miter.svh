  // Lines of the lane proof of mutant 97 (write_miter.py --include): the taint of lane_taint.sv
  // on the lanes' common inputs, the uses that must not happen, and the memory macros.
  wire product_use;
  wire start_use;
  wire write_use;

  lane_taint #(.LANE(6), .SLOT(3)) u_taint (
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

  reg taint_power_up = 1'b1;

  always @(posedge clk) begin
    taint_power_up <= 1'b0;
  end

  always @* begin
    // The replica of the command pipeline starts as the lane's and stays equal to it
    if (taint_power_up) begin
      assume (u_taint.command_0 == u_first.command_0);
      assume (u_taint.stage_2_q == u_first.stage_2_q);
      assume (u_taint.stage_4_q == u_first.stage_4_q);
      assume (u_taint.stage_5_q == u_first.stage_5_q);
      assume (u_taint.stage_6_q == u_first.stage_6_q);
      assume (u_taint.active_pipe == u_first.active_pipe);
      assume (u_taint.active_6 == u_first.active_7);
      assume (u_taint.forward_pipe == u_first.forward_pipe);
      assume (u_taint.capture_pipe == u_first.capture_pipe);
      assume (u_taint.write_valid_7 == u_first.write_valid_7);
    end
    assert (u_taint.command_0 == u_first.command_0);
    assert (u_taint.stage_2_q == u_first.stage_2_q);
    assert (u_taint.stage_4_q == u_first.stage_4_q);
    assert (u_taint.stage_5_q == u_first.stage_5_q);
    assert (u_taint.stage_6_q == u_first.stage_6_q);
    assert (u_taint.active_pipe == u_first.active_pipe);
    assert (u_taint.active_6 == u_first.active_7);
    assert (u_taint.forward_pipe == u_first.forward_pipe);
    assert (u_taint.capture_pipe == u_first.capture_pipe);
    assert (u_taint.write_valid_7 == u_first.write_valid_7);

    // No command uses a tainted product, start or write-back word (proved of the block by
    // lane_stream.sv)
    assume (!product_use);
    assume (!start_use);
    assume (!write_use);

    // Both lanes drive the same macro controls and addresses, and the same data where they write,
    // so the macros give both the same read data
    assert (u_first.g_bank[0].u_covariance_0.u_macro.pins[73:64] == u_second.g_bank[0].u_covariance_0.u_macro.pins[73:64]);
    assert (u_first.g_bank[0].u_covariance_1.u_macro.pins[73:64] == u_second.g_bank[0].u_covariance_1.u_macro.pins[73:64]);
    assert (u_first.g_bank[0].u_store.u_macro.pins[73:64] == u_second.g_bank[0].u_store.u_macro.pins[73:64]);
    assert (!(u_first.g_bank[0].u_covariance_0.u_macro.ce_in & u_first.g_bank[0].u_covariance_0.u_macro.we_in)
            || (u_first.g_bank[0].u_covariance_0.u_macro.wd_in == u_second.g_bank[0].u_covariance_0.u_macro.wd_in));
    assert (!(u_first.g_bank[0].u_covariance_1.u_macro.ce_in & u_first.g_bank[0].u_covariance_1.u_macro.we_in)
            || (u_first.g_bank[0].u_covariance_1.u_macro.wd_in == u_second.g_bank[0].u_covariance_1.u_macro.wd_in));
    assert (!(u_first.g_bank[0].u_store.u_macro.ce_in & u_first.g_bank[0].u_store.u_macro.we_in)
            || (u_first.g_bank[0].u_store.u_macro.wd_in == u_second.g_bank[0].u_store.u_macro.wd_in));
    assert (u_first.g_bank[0].u_working.u_macro.pins[143:128] == u_second.g_bank[0].u_working.u_macro.pins[143:128]);
    assert (u_first.g_bank[0].u_working.u_macro.pins[63:0] == u_second.g_bank[0].u_working.u_macro.pins[63:0]);
    assert (!u_first.g_bank[0].u_working.u_macro.wen_in
            || (u_first.g_bank[0].u_working.u_macro.wdata_in == u_second.g_bank[0].u_working.u_macro.wdata_in));
    assume (u_first.g_bank[0].u_covariance_0.macro_data == u_second.g_bank[0].u_covariance_0.macro_data);
    assume (u_first.g_bank[0].u_covariance_1.macro_data == u_second.g_bank[0].u_covariance_1.macro_data);
    assume (u_first.g_bank[0].u_working.macro_data == u_second.g_bank[0].u_working.macro_data);
    assume (u_first.g_bank[0].u_store.macro_data == u_second.g_bank[0].u_store.macro_data);
  end

  // Each multiplier stage gives both lanes the same value where both take the same inputs
  // (multiplier_view.v)
  always @* begin
    if ((u_first.u_multiplier_0.a == u_second.u_multiplier_0.a) && (u_first.u_multiplier_0.b == u_second.u_multiplier_0.b)) begin
      assume (u_first.u_multiplier_0.low_next == u_second.u_multiplier_0.low_next);
      assume (u_first.u_multiplier_0.high_next == u_second.u_multiplier_0.high_next);
    end
    if ((u_first.u_multiplier_1.a == u_second.u_multiplier_1.a) && (u_first.u_multiplier_1.b == u_second.u_multiplier_1.b)) begin
      assume (u_first.u_multiplier_1.low_next == u_second.u_multiplier_1.low_next);
      assume (u_first.u_multiplier_1.high_next == u_second.u_multiplier_1.high_next);
    end
    if ((u_first.u_multiplier_2.a == u_second.u_multiplier_2.a) && (u_first.u_multiplier_2.b == u_second.u_multiplier_2.b)) begin
      assume (u_first.u_multiplier_2.low_next == u_second.u_multiplier_2.low_next);
      assume (u_first.u_multiplier_2.high_next == u_second.u_multiplier_2.high_next);
    end
    if ((u_first.u_multiplier_3.a == u_second.u_multiplier_3.a) && (u_first.u_multiplier_3.b == u_second.u_multiplier_3.b)) begin
      assume (u_first.u_multiplier_3.low_next == u_second.u_multiplier_3.low_next);
      assume (u_first.u_multiplier_3.high_next == u_second.u_multiplier_3.high_next);
    end
    if ((u_first.u_multiplier_0.partial_low == u_second.u_multiplier_0.partial_low)
        && (u_first.u_multiplier_0.partial_high == u_second.u_multiplier_0.partial_high)
        && (u_first.u_multiplier_0.addend == u_second.u_multiplier_0.addend)) begin
      assume (u_first.u_multiplier_0.product_next == u_second.u_multiplier_0.product_next);
    end
    if ((u_first.u_multiplier_1.partial_low == u_second.u_multiplier_1.partial_low)
        && (u_first.u_multiplier_1.partial_high == u_second.u_multiplier_1.partial_high)
        && (u_first.u_multiplier_1.addend == u_second.u_multiplier_1.addend)) begin
      assume (u_first.u_multiplier_1.product_next == u_second.u_multiplier_1.product_next);
    end
    if ((u_first.u_multiplier_2.partial_low == u_second.u_multiplier_2.partial_low)
        && (u_first.u_multiplier_2.partial_high == u_second.u_multiplier_2.partial_high)
        && (u_first.u_multiplier_2.addend == u_second.u_multiplier_2.addend)) begin
      assume (u_first.u_multiplier_2.product_next == u_second.u_multiplier_2.product_next);
    end
    if ((u_first.u_multiplier_3.partial_low == u_second.u_multiplier_3.partial_low)
        && (u_first.u_multiplier_3.partial_high == u_second.u_multiplier_3.partial_high)
        && (u_first.u_multiplier_3.addend == u_second.u_multiplier_3.addend)) begin
      assume (u_first.u_multiplier_3.product_next == u_second.u_multiplier_3.product_next);
    end
  end
