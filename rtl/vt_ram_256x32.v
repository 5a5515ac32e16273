// 256x32 single-port SRAM with its read data registered
module vt_ram_256x32 (
  input             clk,
  input             enable,
  input             write,
  input      [7:0]  address,
  input      [31:0] write_data,
  output reg [31:0] read_data
);

  wire [31:0] macro_data;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // The read takes most of a cycle, so its data stops here before any logic.
  always @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
