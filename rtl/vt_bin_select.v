// Per-layer bin energies, peak coefficient energy and the eight strongest bins.
// Coefficients of the first pass arrive layer by layer, bins ascending and the
// 32 ports of a bin in a row. Each finished bin is inserted into a list sorted
// by energy, so a later bin never displaces an equal earlier one. When a layer
// ends, the list's bins and the layer's peak are stored for the second pass.
module vt_bin_select (
  input              clk,
  input              reset_n,
  input              clear,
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
  output reg [159:0] kept_bins,
  output reg [143:0] peaks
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

  always @(posedge clk) begin
    if (in_valid) begin
      bin_sum <= (in_first_port ? 41'd0 : bin_sum) + {5'd0, in_energy};
    end
    if (in_valid & ((in_first_port & in_first_bin) | (in_energy > peak))) begin
      peak <= in_energy;
    end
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

  // Sorted list
  reg [40:0] entry_sum [0:ENTRIES-1];
  reg [4:0]  entry_bin [0:ENTRIES-1];
  reg        entry_valid [0:ENTRIES-1];

  wire [ENTRIES-1:0] beaten;

  genvar g;
  generate
    for (g = 0; g < ENTRIES; g = g + 1) begin : g_entry
      assign beaten[g] = !entry_valid[g] | (bin_sum > entry_sum[g]);

      if (g == 0) begin : g_head
        always @(posedge clk) begin
          if (!reset_n | clear | finish) begin
            entry_valid[g] <= 1'b0;
          end else if (insert & beaten[g]) begin
            entry_valid[g] <= 1'b1;
          end
          if (insert & beaten[g]) begin
            entry_sum[g] <= bin_sum;
            entry_bin[g] <= insert_bin;
          end
        end
      end else begin : g_body
        always @(posedge clk) begin
          if (!reset_n | clear | finish) begin
            entry_valid[g] <= 1'b0;
          end else if (insert & beaten[g]) begin
            entry_valid[g] <= beaten[g-1] ? entry_valid[g-1] : 1'b1;
          end
          if (insert & beaten[g]) begin
            entry_sum[g] <= beaten[g-1] ? entry_sum[g-1] : bin_sum;
            entry_bin[g] <= beaten[g-1] ? entry_bin[g-1] : insert_bin;
          end
        end
      end
    end
  endgenerate

  // Layer end
  always @(posedge clk) begin
    if (!reset_n | clear) begin
      finish <= 1'b0;
    end else begin
      finish <= insert & insert_last;
    end
    finish_layer <= insert_layer;
  end

  always @(posedge clk) begin
    if (insert & insert_last) begin
      peaks[36*insert_layer +: 36] <= peak;
    end
  end

  integer slot;

  always @(posedge clk) begin
    if (!reset_n | clear) begin
      kept_bins <= 160'd0;
    end else if (finish) begin
      for (slot = 0; slot < ENTRIES; slot = slot + 1) begin
        kept_bins[5*(ENTRIES*finish_layer+slot) +: 5] <= (slot < kept_count) ? entry_bin[slot] : 5'd0;
      end
    end
  end

  always @(posedge clk) begin
    if (!reset_n | clear) begin
      layer_done <= 1'b0;
    end else begin
      layer_done <= finish;
    end
  end

endmodule
