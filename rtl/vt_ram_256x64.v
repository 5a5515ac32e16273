// 256x64 single-port SRAM with its read data registered
module vt_ram_256x64 (
  input             clk,
  input             enable,
  input             write,
  input      [7:0]  address,
  input      [63:0] write_data,
  output reg [63:0] read_data
);

  wire [63:0] macro_data;

  fakeram_256x64 u_macro (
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
