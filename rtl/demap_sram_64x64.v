// Two-clock 64x64 register file with a bit write mask, one deinterleaver bank.
module demap_sram_64x64 (
  input         wclk,
`ifdef DEMAP_MACRO_CLOCK_GATE
  input         test_enable,
`endif
  input         wen,
  input  [5:0]  waddr,
  input  [63:0] wdata,
  input  [63:0] wmask,
  input         rclk,
  input         ren,
  input  [5:0]  raddr,
  output [63:0] rdata
);

`ifdef DEMAP_MACRO_CLOCK_GATE
  // Each port's clock runs only in cycles with an access to that port, and in scan shift.
  wire macro_wclk;
  wire macro_rclk;

  demap_macro_clock_gate u_write_clock_gate (
    .clk        (wclk),
    .enable     (wen),
    .test_enable(test_enable),
    .gclk       (macro_wclk)
  );

  demap_macro_clock_gate u_read_clock_gate (
    .clk        (rclk),
    .enable     (ren),
    .test_enable(test_enable),
    .gclk       (macro_rclk)
  );

`endif
  fakeregfile_64x64 u_macro (
`ifdef DEMAP_MACRO_CLOCK_GATE
    .wclk     (macro_wclk),
`else
    .wclk     (wclk),
`endif
    .wen_in   (wen),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in (wmask),
`ifdef DEMAP_MACRO_CLOCK_GATE
    .rclk     (macro_rclk),
`else
    .rclk     (rclk),
`endif
    .ren_in   (ren),
    .raddr_in (raddr),
    .rdata_out(rdata)
  );

endmodule
