// Two-clock 64x64 register file with a bit write mask, one deinterleaver bank.
module demap_sram_64x64 (
  input         wclk,
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input         rclk,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .wclk     (wclk),
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask),
    .rclk     (rclk),
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
