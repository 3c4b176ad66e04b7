// Write crossbar register and codeword fill counters of the deinterleaver banks.
module demap_deint_write (
    input  wire        clk,
    input  wire        rst,

    input  wire        in_valid,        // E9
    input  wire        in_start,
    input  wire [7:0]  in_keep,
    input  wire [95:0] in_units,

    output reg  [7:0]  bank_write,      // E10
    output reg  [47:0] bank_address,
    output reg  [39:0] bank_field,      // one-hot field of each bank
    output reg  [95:0] bank_data,

    output reg  [2:0]  write_gray
);

    localparam [3:0] LAST_WORD    = 4'd8;
    localparam [2:0] LAST_FIELD   = 3'd4;
    localparam [5:0] LAST_ADDRESS = 6'd35;
    localparam [5:0] LAST_BASE    = 6'd27;

    integer u;
    integer k;

    // FILL STATE
    // The unit count n of the open codeword is kept as its phase (n mod 8)
    // and its index j = n div 8, split into word and field.
    reg  [2:0] fill_phase;
    reg  [3:0] fill_word;
    reg  [2:0] fill_field;
    reg  [5:0] fill_address;    // 9 s + word
    reg  [5:0] fill_base;       // 9 s

    // A start flag restarts the count in the same slot.
    wire [2:0] base_phase   = in_start ? 3'd0 : fill_phase;
    wire [3:0] base_word    = in_start ? 4'd0 : fill_word;
    wire [2:0] base_field   = in_start ? 3'd0 : fill_field;
    wire [5:0] base_address = in_start ? fill_base : fill_address;

    // NEXT INDEX
    wire       last_index = (base_word == LAST_WORD) & (base_field == 3'd1);
    wire       field_end  = base_field == LAST_FIELD;
    wire       word_step  = last_index | field_end;
    wire [2:0] next_field = word_step ? 3'd0 : base_field + 3'd1;
    wire [3:0] next_word  = last_index ? 4'd0 : (field_end ? base_word + 4'd1 : base_word);
    wire [5:0] address_step = (base_address == LAST_ADDRESS) ? 6'd0 : base_address + 6'd1;
    wire [5:0] next_address = word_step ? address_step : base_address;
    wire [5:0] base_step  = (fill_base == LAST_BASE) ? 6'd0 : fill_base + 6'd9;
    wire [5:0] next_base  = last_index ? base_step : fill_base;

    // UNIT RANKS
    // Kept units take consecutive counts in slot order, so the unit of rank
    // d (kept units below it) goes to bank (phase + d) mod 8. The ranks are
    // summed in two halves to keep the adders shallow.
    wire [2:0] rank [0:7];
    wire [2:0] high_two = {2'd0, in_keep[4]} + {2'd0, in_keep[5]};
    wire [2:0] high_three = high_two + {2'd0, in_keep[6]};
    wire [2:0] high_four = high_three + {2'd0, in_keep[7]};

    assign rank[0] = 3'd0;
    assign rank[1] = {2'd0, in_keep[0]};
    assign rank[2] = {2'd0, in_keep[0]} + {2'd0, in_keep[1]};
    assign rank[3] = rank[2] + {2'd0, in_keep[2]};
    assign rank[4] = rank[2] + {2'd0, in_keep[2]} + {2'd0, in_keep[3]};
    assign rank[5] = rank[4] + {2'd0, in_keep[4]};
    assign rank[6] = rank[4] + high_two;
    assign rank[7] = rank[4] + high_three;

    wire [3:0] kept  = {1'b0, rank[4]} + {1'b0, high_four};
    wire [3:0] total = {1'b0, base_phase} + kept;
    wire       carry = total[3];
    wire       complete = in_valid & carry & last_index;

    // CROSSBAR SELECTS
    // Bank k takes the kept unit of rank (k - phase) mod 8.
    reg  [2:0]  offset [0:7];
    reg  [7:0]  write_next;
    reg  [95:0] data_next;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            offset[k] = k[2:0] - base_phase;
            write_next[k] = in_valid & ({1'b0, offset[k]} < kept);
            data_next[12 * k +: 12] = 12'd0;
            for (u = 0; u < 8; u = u + 1)
                data_next[12 * k +: 12] = data_next[12 * k +: 12] | ({12{in_keep[u] & (rank[u] == offset[k])}} & in_units[12 * u +: 12]);
        end
    end

    // BANK ADDRESSES
    // Banks below the phase hold the unit after the count's next multiple
    // of eight, so they take the next index.
    reg  [47:0] address_next;
    reg  [39:0] field_next;
    reg  [2:0]  bank_field_index;

    always @(*) begin
        for (k = 0; k < 8; k = k + 1) begin
            if (k[2:0] < base_phase) begin
                address_next[6 * k +: 6] = next_address;
                bank_field_index = next_field;
            end else begin
                address_next[6 * k +: 6] = base_address;
                bank_field_index = base_field;
            end
            field_next[5 * k +: 5] = 5'b00001 << bank_field_index;
        end
    end

    // WRITE CROSSBAR REGISTER
    always @(posedge clk) begin
        if (rst)
            bank_write <= 8'd0;
        else
            bank_write <= write_next;
    end

    always @(posedge clk) begin
        bank_address <= address_next;
        bank_field <= field_next;
        bank_data <= data_next;
    end

    // FILL COUNTERS
    always @(posedge clk) begin
        if (rst) begin
            fill_phase <= 3'd0;
            fill_word <= 4'd0;
            fill_field <= 3'd0;
            fill_address <= 6'd0;
            fill_base <= 6'd0;
        end else if (in_valid) begin
            fill_phase <= total[2:0];
            if (carry) begin
                fill_word <= next_word;
                fill_field <= next_field;
                fill_address <= next_address;
                fill_base <= next_base;
            end else begin
                fill_word <= base_word;
                fill_field <= base_field;
                fill_address <= base_address;
            end
        end
    end

    // WRITE POINTER
    // The pointer moves one cycle after the bank write edge of a codeword's
    // last unit, so no clock skew between this register and the banks can
    // put the pointer ahead of the write.
    reg codeword_end;       // E10
    reg codeword_written;   // E11

    always @(posedge clk) begin
        if (rst) begin
            codeword_end <= 1'b0;
            codeword_written <= 1'b0;
        end else begin
            codeword_end <= complete;
            codeword_written <= codeword_end;
        end
    end

    wire [2:0] write_binary = {write_gray[2], write_gray[2] ^ write_gray[1], write_gray[2] ^ write_gray[1] ^ write_gray[0]};
    wire [2:0] write_binary_next = write_binary + 3'd1;

    always @(posedge clk) begin
        if (rst)
            write_gray <= 3'd0;
        else if (codeword_written)
            write_gray <= write_binary_next ^ {1'b0, write_binary_next[2:1]};
    end

endmodule
