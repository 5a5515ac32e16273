// 128x64 register file, one read and one write port on one clock, read data registered
module vt_regfile_128x64 (
  input             clk,
  input             read_enable,
  input      [6:0]  read_address,
  output reg [63:0] read_data,
  input             write_enable,
  input      [6:0]  write_address,
  input      [63:0] write_data
);

  wire [63:0] macro_data;

  // Every write is a whole word, so the mask is tied high.
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

  always @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
