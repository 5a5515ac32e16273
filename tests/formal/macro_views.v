// Views of the lane's memory macros for the lane proof: their pins are kept, their read data is
// free in every cycle. The proof gives both lanes the same read data and asserts that both drive
// the same pins, which holds for any contents, since a macro's read data follows its past pins.

module fakeram_256x64 (
  input         clk,
  input         ce_in,
  input         we_in,
  input  [7:0]  addr_in,
  input  [63:0] wd_in,
  output [63:0] rd_out
);

  (* keep *) wire [73:0] pins = {ce_in, we_in, addr_in, wd_in};

endmodule

module fakeregfile_128x64 (
  input         rclk,
  input         ren_in,
  input  [6:0]  raddr_in,
  output [63:0] rdata_out,
  input         wclk,
  input         wen_in,
  input  [6:0]  waddr_in,
  input  [63:0] wdata_in,
  input  [63:0] wmask_in
);

  (* keep *) wire [143:0] pins = {ren_in, raddr_in, wen_in, waddr_in, wdata_in, wmask_in};

endmodule
