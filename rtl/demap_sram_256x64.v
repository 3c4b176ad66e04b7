// Single-port 256x64 memory of the wide channel store (DEMAP_CHAN_STORE_WIDE): two lanes a word.
module demap_sram_256x64 (
  input         clk,
`ifdef DEMAP_MACRO_CLOCK_GATE
  input         test_enable,
`endif
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [63:0] wdata,
  output [63:0] rdata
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
  fakeram_256x64 u_macro (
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
