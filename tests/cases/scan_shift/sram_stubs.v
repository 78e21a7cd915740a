// SRAM macros for scan shift simulation

// Shift never reads the macros, so they only hold their outputs low, which
// keeps the flops they feed free of X.
module fakeram7_256x32 (
  input clk,
  input we_in,
  input ce_in,
  input [7:0] addr_in,
  input [31:0] wd_in,
  output [31:0] rd_out
);
  assign rd_out = 32'b0;
endmodule

module fakeregfile_128x64 (
  input rclk,
  input wclk,
  input wen_in,
  input ren_in,
  input [6:0] raddr_in,
  input [6:0] waddr_in,
  input [63:0] wdata_in,
  input [63:0] wmask_in,
  output [63:0] rdata_out
);
  assign rdata_out = 64'b0;
endmodule

module fakeram_256x128 (
  input clk,
  input we_in,
  input ce_in,
  input [7:0] addr_in,
  input [127:0] wd_in,
  output [127:0] rd_out
);
  assign rd_out = 128'b0;
endmodule
