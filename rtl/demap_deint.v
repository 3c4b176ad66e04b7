// Deinterleaver: eight two-clock banks between the demappers and the LDPC decoder.
module demap_deint (
    input  wire        demap_clk,
    input  wire        dec_clk,
    input  wire        demap_rst,
    input  wire        dec_rst,
    input  wire        scan_en,

    input  wire        in_valid,        // E9
    input  wire        in_start,
    input  wire [7:0]  in_keep,
    input  wire [95:0] in_units,

    output reg  [2:0]  read_pointer,

    output wire        llr_valid,
    input  wire        llr_ready,
    output wire        llr_first,
    output wire        llr_last,
    output wire [95:0] llr_data
);

    // WRITE SIDE
    wire [7:0]  bank_write;
    wire [47:0] bank_write_address;
    wire [39:0] bank_field;
    wire [95:0] bank_data;
    wire [2:0]  write_gray;

    demap_deint_write u_write (
        .clk         (demap_clk),
        .rst         (demap_rst),
        .in_valid    (in_valid),
        .in_start    (in_start),
        .in_keep     (in_keep),
        .in_units    (in_units),
        .bank_write  (bank_write),
        .bank_address(bank_write_address),
        .bank_field  (bank_field),
        .bank_data   (bank_data),
        .write_gray  (write_gray)
    );

    // BANKS
    // A unit is written to its field through the mask, with its data
    // repeated in all five fields.
    wire        bank_read;
    wire [47:0] bank_read_address;
    wire [511:0] bank_rdata;

    genvar k;
    generate
        for (k = 0; k < 8; k = k + 1) begin : g_bank
            wire [4:0]  field = bank_field[5 * k +: 5];
            wire [11:0] unit = bank_data[12 * k +: 12];

            demap_sram_64x64 u_bank (
                .wclk (demap_clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
                .test_enable(scan_en),
`endif
                .wen  (bank_write[k]),
                .waddr(bank_write_address[6 * k +: 6]),
                .wdata({4'd0, {5{unit}}}),
                .wmask({4'd0, {12{field[4]}}, {12{field[3]}}, {12{field[2]}}, {12{field[1]}}, {12{field[0]}}}),
                .rclk (dec_clk),
                .ren  (bank_read),
                .raddr(bank_read_address[6 * k +: 6]),
                .rdata(bank_rdata[64 * k +: 64])
            );
        end
    endgenerate

    // POINTER CROSSINGS
    wire [2:0] read_gray;
    wire [2:0] write_gray_sync;
    wire [2:0] read_gray_sync;

    generate
        for (k = 0; k < 3; k = k + 1) begin : g_pointer_sync
            demap_sync u_write_sync (
                .clk  (dec_clk),
                .clear(dec_rst),
                .d    (write_gray[k]),
                .q    (write_gray_sync[k])
            );

            demap_sync u_read_sync (
                .clk  (demap_clk),
                .clear(demap_rst),
                .d    (read_gray[k]),
                .q    (read_gray_sync[k])
            );
        end
    endgenerate

    // READ POINTER TO INGRESS
    always @(posedge demap_clk) begin
        if (demap_rst)
            read_pointer <= 3'd0;
        else
            read_pointer <= {read_gray_sync[2], read_gray_sync[2] ^ read_gray_sync[1], read_gray_sync[2] ^ read_gray_sync[1] ^ read_gray_sync[0]};
    end

    // READ SIDE
    wire        read_room;
    wire        read_valid;
    wire        read_first;
    wire        read_last;
    wire [95:0] read_data;

    demap_deint_read u_read (
        .clk            (dec_clk),
        .rst            (dec_rst),
        .write_gray_sync(write_gray_sync),
        .read_gray      (read_gray),
        .bank_read      (bank_read),
        .bank_address   (bank_read_address),
        .bank_rdata     (bank_rdata),
        .read_room      (read_room),
        .read_valid     (read_valid),
        .read_first     (read_first),
        .read_last      (read_last),
        .read_data      (read_data)
    );

    // LLR OUTPUT
    demap_deint_output u_output (
        .clk       (dec_clk),
        .rst       (dec_rst),
        .scan_en   (scan_en),
        .read_valid(read_valid),
        .read_first(read_first),
        .read_last (read_last),
        .read_data (read_data),
        .read_room (read_room),
        .llr_valid (llr_valid),
        .llr_ready (llr_ready),
        .llr_first (llr_first),
        .llr_last  (llr_last),
        .llr_data  (llr_data)
    );

endmodule
