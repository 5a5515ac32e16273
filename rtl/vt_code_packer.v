// Packs 7-bit port codes into 32-bit report words, lowest bits first. A slot
// of 32 codes fills seven words exactly, so a finished report leaves it empty.
module vt_code_packer (
  input             clk,
  input             reset_n,
  input             scan_en,
  input             code_valid,
  input      [6:0]  code,
  output reg        word_valid,
  output reg [31:0] word
);

  reg [31:0] held;
  reg [4:0]  count;

  wire [38:0] merged = {7'd0, held} | ({32'd0, code} << count);
  wire [5:0]  filled = {1'b0, count} + 6'd7;

  wire held_clk;

  vt_clock_gate u_held_gate (
    .clk       (clk),
    .reset_n   (reset_n),
    .enable    (code_valid),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always @(posedge held_clk) begin
    if (!reset_n) begin
      held <= 32'd0;
      count <= 5'd0;
    end else begin
      held <= filled[5] ? {25'd0, merged[38:32]} : merged[31:0];
      count <= filled[4:0];
    end
  end

  always @(posedge clk) begin
    if (!reset_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= code_valid & filled[5];
    end
    word <= merged[31:0];
  end

endmodule
