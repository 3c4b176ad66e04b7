// Channel store: gain and noise weight of every tone, one macro a lane, or with
// DEMAP_CHAN_STORE_WIDE one 256x64 macro for each two lanes.
module demap_chan_store (
    input  wire         clk,
`ifdef DEMAP_MACRO_CLOCK_GATE
    input  wire         scan_en,
`endif
    input  wire         enable,
    input  wire         write,
    input  wire [7:0]   address,
    input  wire [127:0] wdata,
    output wire [127:0] rdata
);

`ifdef DEMAP_CHAN_STORE_WIDE
    // Tone k sits in macro (k mod 4) div 2 at address k div 4, in bits 32 (k mod 2) + 31 to
    // 32 (k mod 2) of the word, each half {w, hQ, hI}. All four lanes are read and written at the
    // same address in the same cycle, so lane i's bits of the store's words are bits 32 i + 31 to
    // 32 i as before: lanes 0 and 1 in macro 0, lanes 2 and 3 in macro 1.
    demap_sram_256x64 u_sram0 (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (wdata[63:0]),
        .rdata (rdata[63:0])
    );

    demap_sram_256x64 u_sram1 (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (wdata[127:64]),
        .rdata (rdata[127:64])
    );
`else
    // Tone k sits in macro k mod 4 at address k div 4, word {w, hQ, hI}.
    demap_sram_256x32 u_sram0 (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (wdata[31:0]),
        .rdata (rdata[31:0])
    );

    demap_sram_256x32 u_sram1 (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (wdata[63:32]),
        .rdata (rdata[63:32])
    );

    demap_sram_256x32 u_sram2 (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (wdata[95:64]),
        .rdata (rdata[95:64])
    );

    demap_sram_256x32 u_sram3 (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (enable),
        .we    (write),
        .addr  (address),
        .wdata (wdata[127:96]),
        .rdata (rdata[127:96])
    );
`endif

endmodule
