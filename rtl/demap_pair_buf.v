// Pair buffer: first-half products, bypass groups and the alignment register ahead of the demappers.
module demap_pair_buf (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         read,               // E4
    input  wire [6:0]   read_address,       // E4
    input  wire         write,              // E5
    input  wire [6:0]   write_address,
    input  wire [1:0]   bypass_load,
    input  wire         fetch,              // a partner word is read for this beat
    input  wire [1:0]   bypass_select,
    input  wire         rotate,
    input  wire [3:0]   second,
    input  wire         qpsk,
    input  wire [7:0]   scale,
    input  wire [87:0]  lane_z,             // E5, {zQ, zI} a lane
    input  wire [39:0]  lane_g,

    output reg  [3:0]   align_valid,        // E6
    output reg          align_qpsk,
    output reg  [7:0]   align_scale,
    output wire [87:0]  align_z1,
    output wire [39:0]  align_g1,
    output wire [87:0]  align_z2,
    output wire [39:0]  align_g2
);

    // PRODUCT WORD
    wire [127:0] product;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_product
            assign product[32*lane+31:32*lane] = {lane_g[10*lane+9:10*lane], lane_z[22*lane+21:22*lane]};
        end
    endgenerate

    // MACROS
    // A read is issued at E5 for the beat at E4 and a write at E6 for the beat at E5. They never
    // meet, because the groups written just before the first read go to the bypass registers.
    wire         macro_enable  = read | write;
    wire [6:0]   macro_address = write ? write_address : read_address;
    wire [127:0] macro_rdata;

    demap_sram_128x64 u_sram_west (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (macro_enable),
        .we    (write),
        .addr  (macro_address),
        .wdata (product[63:0]),
        .rdata (macro_rdata[63:0])
    );

    demap_sram_128x64 u_sram_east (
        .clk   (clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .test_enable(scan_en),
`endif
        .ce    (macro_enable),
        .we    (write),
        .addr  (macro_address),
        .wdata (product[127:64]),
        .rdata (macro_rdata[127:64])
    );

    // BYPASS GROUPS
    reg  [127:0] bypass_early;
    reg  [127:0] bypass_late;
    wire         bypass_early_clk;
    wire         bypass_late_clk;

    demap_clock_gate u_gate_bypass_early (
        .clk         (clk),
        .enable      (bypass_load[0]),
        .test_enable (scan_en),
        .gclk        (bypass_early_clk)
    );

    demap_clock_gate u_gate_bypass_late (
        .clk         (clk),
        .enable      (bypass_load[1]),
        .test_enable (scan_en),
        .gclk        (bypass_late_clk)
    );

    always @(posedge bypass_early_clk) begin
        bypass_early <= product;
    end

    always @(posedge bypass_late_clk) begin
        bypass_late <= product;
    end

    // PARTNER WORDS
    wire [127:0] current = bypass_select[0] ? bypass_early : (bypass_select[1] ? bypass_late : macro_rdata);
    reg  [127:32] previous;             // lane 0 of the held word is never a partner
    wire         previous_clk;

    demap_clock_gate u_gate_previous (
        .clk         (clk),
        .enable      (fetch & rotate),
        .test_enable (scan_en),
        .gclk        (previous_clk)
    );

    always @(posedge previous_clk) begin
        previous <= current[127:32];
    end

    // LANE ALIGNMENT
    // At CB2 lanes 0 to 2 pair with lanes 1 to 3 of the word held from the previous beat, and
    // lane 3 with lane 0 of this beat's word.
    wire [127:0] partner = rotate ? {current[31:0], previous[127:32]} : current;

    // ALIGNMENT REGISTER
    reg  [127:0] align_first;
    reg  [127:0] align_second;
    wire         align_clk;

    demap_clock_gate u_gate_align (
        .clk         (clk),
        .enable      (second != 4'd0),
        .test_enable (scan_en),
        .gclk        (align_clk)
    );

    always @(posedge align_clk) begin
        align_first <= partner;
        align_second <= product;
        align_qpsk <= qpsk;
        align_scale <= scale;
    end

    always @(posedge clk) begin
        if (rst)
            align_valid <= 4'd0;
        else
            align_valid <= second;
    end

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_align
            assign align_z1[22*lane+21:22*lane] = align_first[32*lane+21:32*lane];
            assign align_g1[10*lane+9:10*lane]  = align_first[32*lane+31:32*lane+22];
            assign align_z2[22*lane+21:22*lane] = align_second[32*lane+21:32*lane];
            assign align_g2[10*lane+9:10*lane]  = align_second[32*lane+31:32*lane+22];
        end
    endgenerate

endmodule
