// Single-port 256x32 memory of the channel store.
module demap_sram_256x32 (
  input         clk,
`ifdef DEMAP_MACRO_CLOCK_GATE
  input         test_enable,
`endif
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);

`ifdef DEMAP_MACRO_CLOCK_GATE
  // The macro's clock runs only in cycles with an access, and in scan shift.
  wire macro_clk;

  demap_macro_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (ce),
    .test_enable(test_enable),
    .gclk       (macro_clk)
  );

`endif
  fakeram7_256x32 u_macro (
`ifdef DEMAP_MACRO_CLOCK_GATE
    .clk    (macro_clk),
`else
    .clk    (clk),
`endif
    .ce_in  (ce),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
