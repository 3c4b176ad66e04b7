// Read address generators, bank read pipeline and read crossbar of the deinterleaver.
module demap_deint_read (
    input  wire         clk,
    input  wire         rst,

    input  wire [2:0]   write_gray_sync,
    output reg  [2:0]   read_gray,

    output reg          bank_read,
    output reg  [47:0]  bank_address,
    input  wire [511:0] bank_rdata,

    input  wire         read_room,          // the output stage has a free entry
    output reg          read_valid,
    output reg          read_first,
    output reg          read_last,
    output reg  [95:0]  read_data
);

    localparam [5:0] LAST_BEAT = 6'd41;

    integer f;
    integer i;
    integer k;

    // ISSUE CONTROL
    // The bank read can't hold its data, so the read pipeline never stalls.
    // A beat that reaches a full output stage is refused instead: the banks
    // still hold it, so the issue counters step back to it and every younger
    // beat in the pipeline is dropped. No read is issued while the output
    // stage is full.
    reg  [2:0] issue_count;     // codewords issued, slot in bits 1:0
    reg  [5:0] issue_beat;
    reg  [2:0] read_count;      // tag of the beat in the crossbar register
    reg  [5:0] read_beat;

    wire [2:0] write_count = {write_gray_sync[2], write_gray_sync[2] ^ write_gray_sync[1], write_gray_sync[2] ^ write_gray_sync[1] ^ write_gray_sync[0]};
    wire       available = issue_count != write_count;
    wire       issue = available & read_room;
    wire       refuse = read_valid & ~read_room;
    wire       accept = read_valid & read_room;

    always @(posedge clk) begin
        if (rst) begin
            issue_count <= 3'd0;
            issue_beat <= 6'd0;
        end else if (refuse) begin
            issue_count <= read_count;
            issue_beat <= read_beat;
        end else if (issue) begin
            if (issue_beat == LAST_BEAT) begin
                issue_count <= issue_count + 3'd1;
                issue_beat <= 6'd0;
            end else begin
                issue_beat <= issue_beat + 6'd1;
            end
        end
    end

    // READ ADDRESSES
    // Output position i of beat b holds unit n = 21 c + r, with r = b div 2
    // and c = 8 (b mod 2) + i. Bank k = n mod 8 serves position
    // i = 5 (k - r) mod 8. Each bank looks its word and field up in a table
    // of the 42 beats that is worked out when the design is built.
    function [8:0] read_place;     // word, one-hot field
        input integer bank;
        input integer beat;
        integer row;
        integer position;
        integer unit;
        integer index;
        integer word;
        begin
            row = beat / 2;
            position = (5 * (bank - row + 64)) % 8;
            unit = 21 * (8 * (beat % 2) + position) + row;
            index = unit / 8;
            word = index / 5;
            read_place[8:5] = word[3:0];
            read_place[4:0] = 5'b00001 << (index % 5);
        end
    endfunction

    wire [1:0] issue_slot = issue_count[1:0];
    wire [5:0] slot_base = {1'b0, issue_slot, 3'd0} + {4'd0, issue_slot};

    wire [47:0] address_next;
    wire [39:0] field_next;

    genvar bank;
    genvar beat;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_address
            wire [8:0] place_table [0:63];
            for (beat = 0; beat < 64; beat = beat + 1) begin : g_beat
                assign place_table[beat] = (beat <= LAST_BEAT) ? read_place(bank, beat) : 9'd0;
            end
            wire [8:0] place = place_table[issue_beat];
            assign address_next[6 * bank +: 6] = slot_base + {2'd0, place[8:5]};
            assign field_next[5 * bank +: 5] = place[4:0];
        end
    endgenerate

    // ADDRESS REGISTER
    reg  [39:0] address_field;
    reg  [5:0]  address_beat;
    reg  [2:0]  address_count;

    always @(posedge clk) begin
        if (rst)
            bank_read <= 1'b0;
        else
            bank_read <= issue;
    end

    always @(posedge clk) begin
        bank_address <= address_next;
        address_field <= field_next;
        address_beat <= issue_beat;
        address_count <= issue_count;
    end

    // BANK ACCESS
    reg         access_valid;
    reg  [39:0] access_field;
    reg  [5:0]  access_beat;
    reg  [2:0]  access_count;

    always @(posedge clk) begin
        if (rst)
            access_valid <= 1'b0;
        else
            access_valid <= bank_read & ~refuse;
    end

    always @(posedge clk) begin
        access_field <= address_field;
        access_beat <= address_beat;
        access_count <= address_count;
    end

    // FIELD SELECT
    reg  [95:0] field_data_next;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            field_data_next[12 * k +: 12] = 12'd0;
            for (f = 0; f < 5; f = f + 1)
                field_data_next[12 * k +: 12] = field_data_next[12 * k +: 12] | ({12{access_field[5 * k + f]}} & bank_rdata[64 * k + 12 * f +: 12]);
        end
    end

    reg         field_valid;
    reg  [95:0] field_data;
    reg  [7:0]  field_rotation;     // one-hot r mod 8
    reg  [5:0]  field_beat;
    reg  [2:0]  field_count;

    always @(posedge clk) begin
        if (rst)
            field_valid <= 1'b0;
        else
            field_valid <= access_valid & ~refuse;
    end

    always @(posedge clk) begin
        field_data <= field_data_next;
        field_rotation <= 8'd1 << access_beat[3:1];
        field_beat <= access_beat;
        field_count <= access_count;
    end

    // READ CROSSBAR
    // Position i takes bank (5 i + r) mod 8.
    reg  [95:0] read_data_next;

    always @(*) begin
        for (i = 0; i < 8; i = i + 1) begin
            read_data_next[12 * i +: 12] = 12'd0;
            for (k = 0; k < 8; k = k + 1)
                read_data_next[12 * i +: 12] = read_data_next[12 * i +: 12] | ({12{field_rotation[(k + 40 - 5 * i) % 8]}} & field_data[12 * k +: 12]);
        end
    end

    always @(posedge clk) begin
        if (rst)
            read_valid <= 1'b0;
        else
            read_valid <= field_valid & ~refuse;
    end

    always @(posedge clk) begin
        read_data <= read_data_next;
        read_first <= field_beat == 6'd0;
        read_last <= field_beat == LAST_BEAT;
        read_beat <= field_beat;
        read_count <= field_count;
    end

    // READ POINTER
    // The slot is released once its last beat is in the output stage, as no
    // refusal can then send the reads back to it.
    wire [2:0] read_binary = {read_gray[2], read_gray[2] ^ read_gray[1], read_gray[2] ^ read_gray[1] ^ read_gray[0]};
    wire [2:0] read_binary_next = read_binary + 3'd1;

    always @(posedge clk) begin
        if (rst)
            read_gray <= 3'd0;
        else if (accept & read_last)
            read_gray <= read_binary_next ^ {1'b0, read_binary_next[2:1]};
    end

endmodule
