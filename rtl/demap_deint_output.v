// LLR output register and its two-entry skid stage on the decoder clock.
module demap_deint_output (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,

    input  wire        read_valid,
    input  wire        read_first,
    input  wire        read_last,
    input  wire [95:0] read_data,
    output wire        read_room,

    output reg         llr_valid,
    input  wire        llr_ready,
    output reg         llr_first,
    output reg         llr_last,
    output reg  [95:0] llr_data
);

    // STAGE STATE
    // The output register is the head of a queue of three, and the skid
    // entries follow it in order.
    reg  [1:0]  skid_valid;
    reg  [97:0] skid_entry_0;   // last, first, data
    reg  [97:0] skid_entry_1;

    wire [97:0] read_entry = {read_last, read_first, read_data};

    // The room is taken from the registers alone, so a beat let in here
    // always finds a free entry whatever llr_ready does.
    assign read_room = ~skid_valid[1];

    wire accept = read_valid & read_room;
    wire take = llr_valid & llr_ready;
    wire output_free = ~llr_valid | llr_ready;

    // LOAD ENABLES
    // The data selects use only valid bits, so llr_ready reaches the clock
    // gates and valid bits alone. A full skid stage takes no new beat, so
    // once its second entry is valid it is the only source of the first.
    wire output_load = output_free & (skid_valid[0] | accept);
    wire skid_load_0 = take ? (skid_valid[1] | (skid_valid[0] & accept)) : (~skid_valid[0] & llr_valid & accept);
    wire skid_load_1 = ~take & ~skid_valid[1] & skid_valid[0] & accept;

    // VALID BITS
    always @(posedge clk) begin
        if (rst) begin
            llr_valid <= 1'b0;
            skid_valid <= 2'b00;
        end else begin
            if (output_free)
                llr_valid <= skid_valid[0] | accept;
            if (take) begin
                skid_valid[0] <= skid_valid[1] | (skid_valid[0] & accept);
                skid_valid[1] <= 1'b0;
            end else begin
                skid_valid[0] <= skid_valid[0] | (llr_valid & accept);
                skid_valid[1] <= skid_valid[1] | (skid_valid[0] & accept);
            end
        end
    end

    // OUTPUT FLAGS
    always @(posedge clk) begin
        if (rst) begin
            llr_first <= 1'b0;
            llr_last <= 1'b0;
        end else if (output_load) begin
            llr_first <= skid_valid[0] ? skid_entry_0[96] : read_first;
            llr_last <= skid_valid[0] ? skid_entry_0[97] : read_last;
        end
    end

    // DATA REGISTERS
    wire output_clk;
    wire skid_clk_0;
    wire skid_clk_1;

    demap_clock_gate u_output_gate (
        .clk        (clk),
        .enable     (output_load),
        .test_enable(scan_en),
        .gclk       (output_clk)
    );

    demap_clock_gate u_skid_gate_0 (
        .clk        (clk),
        .enable     (skid_load_0),
        .test_enable(scan_en),
        .gclk       (skid_clk_0)
    );

    demap_clock_gate u_skid_gate_1 (
        .clk        (clk),
        .enable     (skid_load_1),
        .test_enable(scan_en),
        .gclk       (skid_clk_1)
    );

    always @(posedge output_clk)
        llr_data <= skid_valid[0] ? skid_entry_0[95:0] : read_data;

    always @(posedge skid_clk_0)
        skid_entry_0 <= skid_valid[1] ? skid_entry_1 : read_entry;

    always @(posedge skid_clk_1)
        skid_entry_1 <= read_entry;

endmodule
