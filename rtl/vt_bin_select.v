// Per-layer bin energies, peak coefficient energy and the eight strongest bins.
// Coefficients of the first pass arrive layer by layer, bins ascending and the
// 32 ports of a bin in a row. Each finished bin is inserted into a list sorted
// by energy, so a later bin never displaces an equal earlier one. When a layer
// ends, the list's bins and the layer's peak are stored for the second pass and
// the list is emptied.
module vt_bin_select (
  input              clk,
  input              reset_n,
  input              scan_en,
  input              in_valid,
  input      [35:0]  in_energy,
  input              in_first_port,
  input              in_last_port,
  input              in_first_bin,
  input              in_last_bin,
  input      [4:0]   in_bin,
  input      [1:0]   in_layer,
  input      [3:0]   kept_count,
  output reg         layer_done,
  output     [159:0] kept_bins,
  output     [143:0] peaks
);

  localparam ENTRIES = 8;

  // Bin sum and layer peak
  reg [40:0] bin_sum;
  reg [35:0] peak;
  reg        insert;
  reg        insert_last;
  reg [4:0]  insert_bin;
  reg [1:0]  insert_layer;
  reg        finish;
  reg [1:0]  finish_layer;

  wire sum_clk;
  wire running_clk;
  wire peak_load = in_valid & ((in_first_port & in_first_bin) | (in_energy > peak));

  vt_clock_gate u_sum_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  vt_clock_gate u_running_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (peak_load),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always @(posedge sum_clk) begin
    bin_sum <= (in_first_port ? 41'd0 : bin_sum) + {5'd0, in_energy};
  end

  always @(posedge running_clk) begin
    peak <= in_energy;
  end

  always @(posedge clk) begin
    insert_bin <= in_bin;
    insert_layer <= in_layer;
    insert_last <= in_last_bin;
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      insert <= 1'b0;
    end else begin
      insert <= in_valid & in_last_port;
    end
  end

  // Sorted list, one register group and clock gate per entry
  wire [40:0] entry_sum [0:ENTRIES-1];
  wire [4:0]  entry_bin [0:ENTRIES-1];
  wire        entry_valid [0:ENTRIES-1];

  wire [ENTRIES-1:0] beaten;

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
      reg [40:0] sum;
      reg [4:0]  bin;
      reg        valid;
      wire       entry_clk;

      assign entry_sum[g] = sum;
      assign entry_bin[g] = bin;
      assign entry_valid[g] = valid;
      assign beaten[g] = !valid | (bin_sum > sum);

      vt_clock_gate u_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (finish | (insert & beaten[g])),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      if (g == 0) begin : g_head
        always @(posedge entry_clk) begin
          valid <= reset_n & !finish;
          sum <= bin_sum;
          bin <= insert_bin;
        end
      end else begin : g_body
        // An entry that is not beaten is valid, so both a shifted and an
        // inserted entry take the valid bit of the entry above.
        always @(posedge entry_clk) begin
          valid <= reset_n & !finish & entry_valid[g-1];
          sum <= beaten[g-1] ? entry_sum[g-1] : bin_sum;
          bin <= beaten[g-1] ? entry_bin[g-1] : insert_bin;
        end
      end
    end
  endgenerate

  // Layer end
  always @(posedge clk) begin
    if (!reset_n) begin
      finish <= 1'b0;
    end else begin
      finish <= insert & insert_last;
    end
    finish_layer <= insert_layer;
  end

  // Stored bins and peak of each layer
  genvar l;
  generate
    for (l = 0; l < 4; l = l + 1) begin : g_layer
      reg [35:0] layer_peak;
      reg [39:0] layer_bins;
      wire       peak_clk;
      wire       bins_clk;
      integer    slot;

      assign peaks[36*l +: 36] = layer_peak;
      assign kept_bins[40*l +: 40] = layer_bins;

      vt_clock_gate u_peak_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (insert & insert_last & (insert_layer == l)),
        .scan_en   (scan_en),
        .gated_clk (peak_clk)
      );

      vt_clock_gate u_bins_gate (
        .clk       (clk),
        .reset_n   (reset_n),
        .enable    (finish & (finish_layer == l)),
        .scan_en   (scan_en),
        .gated_clk (bins_clk)
      );

      always @(posedge peak_clk) begin
        layer_peak <= peak;
      end

      always @(posedge bins_clk) begin
        for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
          layer_bins[5*slot +: 5] <= (reset_n & (slot < kept_count)) ? entry_bin[slot] : 5'd0;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (!reset_n) begin
      layer_done <= 1'b0;
    end else begin
      layer_done <= finish;
    end
  end

endmodule
