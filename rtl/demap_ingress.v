// Tone bus input stage, packet decoder, slot credits and the tags that travel with each beat.
module demap_ingress (
    input  wire         clk,
    input  wire         rst,
    input  wire         rst_request,        // reset as the synchronizers see it, one cycle ahead of rst
    input  wire         scan_en,

    input  wire         tone_valid,
    output reg          tone_ready,
    input  wire [1:0]   tone_kind,
    input  wire         tone_last,
    input  wire [79:0]  tone_data,

    output wire         chan_enable,
    output wire         chan_write,
    output wire [7:0]   chan_address,
    output wire [127:0] chan_wdata,

    output wire [3:0]   lane_valid,
    output wire [79:0]  lane_tone,

    output wire         pair_read,          // E4
    output wire [6:0]   pair_read_address,
    output wire         pair_write,         // E5
    output wire [6:0]   pair_write_address,
    output wire [1:0]   pair_bypass_load,
    output wire         pair_fetch,
    output wire [1:0]   pair_bypass_select,
    output wire         pair_rotate,
    output wire [3:0]   pair_second,
    output wire         pair_qpsk,
    output wire [7:0]   pair_scale,

    output wire         unit_valid,         // E9, E10 in the 1.25 GHz speed grade
    output wire         unit_start,
    output wire [7:0]   unit_keep,

    input  wire [2:0]   read_pointer
);

    localparam [1:0] STATE_IDLE    = 2'd0;
    localparam [1:0] STATE_CHANNEL = 2'd1;
    localparam [1:0] STATE_DATA    = 2'd2;

    localparam [1:0] KIND_DATA    = 2'd0;
    localparam [1:0] KIND_CHANNEL = 2'd1;
    localparam [1:0] KIND_CONFIG  = 2'd2;

    localparam [8:0] CODEWORD_UNITS = 9'd336;

    // Slot counts lag the input register by three beats, and two more beats can come before
    // tone_ready falls, so the open codeword must have room for five beats of eight units.
    localparam [8:0] ROOM_LIMIT = 9'd296;

    // INPUT REGISTERS
    reg         tone_valid_q;
    reg  [1:0]  tone_kind_q;
    reg         tone_last_q;
    reg  [79:0] tone_data_q;
    reg         ready_q;

    always @(posedge clk) begin
        tone_valid_q <= tone_valid;
        tone_kind_q <= tone_kind;
        tone_last_q <= tone_last;
        tone_data_q <= tone_data;
    end

    always @(posedge clk) begin
        if (rst)
            ready_q <= 1'b0;
        else
            ready_q <= tone_ready;
    end

    // A beat taken at the edge where reset starts still shows here for one cycle. Everything it
    // reaches is cleared by the same reset, so it is not gated.
    wire beat = tone_valid_q & ready_q;

    // CONFIGURATION REGISTERS
    reg        config_cb2;
    reg        config_qpsk;
    reg  [7:0] config_scale;
    wire       config_clk;
    wire       config_load;

    demap_clock_gate u_gate_config (
        .clk         (clk),
        .enable      (config_load | rst),
        .test_enable (scan_en),
        .gclk        (config_clk)
    );

    always @(posedge config_clk) begin
        if (rst) begin
            config_cb2 <= 1'b0;
            config_qpsk <= 1'b0;
            config_scale <= 8'd0;
        end else begin
            config_cb2 <= tone_data_q[0];
            config_qpsk <= tone_data_q[1];
            config_scale <= tone_data_q[9:2];
        end
    end

    // PACKET STATE
    reg  [1:0]  state;
    reg  [7:0]  group;
    reg         group_last;         // group is G - 1
    reg         group_end;          // group is G, the channel trailer's place
    reg         weight_phase;       // channel packet: the next beat holds weights
    reg         packet_fresh;       // no data beat of the packet accepted yet
    reg  [14:0] symbol_units;       // units still to keep at the start of this symbol
    reg         last_symbol;
    reg  [79:0] gain_hold;

    // BEAT DECODE
    wire [5:0] codewords = tone_data_q[15:10];

    wire config_ok  = (tone_kind_q == KIND_CONFIG) & tone_last_q & (codewords != 6'd0);
    wire channel_ok = (state == STATE_CHANNEL) & (tone_kind_q == KIND_CHANNEL) & (tone_last_q == group_end);
    wire data_ok    = (state == STATE_DATA) & (tone_kind_q == KIND_DATA) & (tone_last_q == group_last);

    assign config_load = beat & config_ok;
    wire channel_beat  = beat & channel_ok;
    wire data_beat     = beat & data_ok;
    wire malformed     = beat & ~config_ok & ~channel_ok & ~data_ok;
    wire abandon       = (config_load | malformed) & (state != STATE_IDLE);

    wire channel_gain    = channel_beat & ~weight_phase & ~group_end;
    wire channel_weight  = channel_beat & weight_phase;
    wire channel_trailer = channel_beat & group_end;
    wire symbol_end      = data_beat & group_last;

    // NEXT STATE
    // The group flags follow the count one step ahead, so the decode compares no counter.
    wire [7:0] group_step        = group + 8'd1;
    wire       group_before_last = config_cb2 ? (group == 8'd182) : (group == 8'd82);
    wire       group_restart     = config_load | malformed | channel_trailer | symbol_end;
    wire       group_advance     = channel_weight | data_beat;

    reg [1:0] state_next;

    always @(*) begin
        state_next = state;
        if (config_load)
            state_next = STATE_CHANNEL;
        else if (malformed)
            state_next = STATE_IDLE;
        else if (channel_trailer)
            state_next = STATE_DATA;
        else if (symbol_end & last_symbol)
            state_next = STATE_IDLE;
    end

    always @(posedge clk) begin
        if (rst) begin
            state <= STATE_IDLE;
            group <= 8'd0;
            group_last <= 1'b0;
            group_end <= 1'b0;
            weight_phase <= 1'b0;
            packet_fresh <= 1'b0;
        end else begin
            state <= state_next;
            if (group_restart) begin
                group <= 8'd0;
                group_last <= 1'b0;
                group_end <= 1'b0;
            end else if (group_advance) begin
                group <= group_step;
                group_last <= group_before_last;
                group_end <= group_last;
            end
            if (config_load | malformed | channel_weight)
                weight_phase <= 1'b0;
            else if (channel_gain)
                weight_phase <= 1'b1;
            if (config_load)
                packet_fresh <= 1'b1;
            else if (data_beat)
                packet_fresh <= 1'b0;
        end
    end

    // SYMBOL COUNT
    // A packet has as many symbols as it takes to hold 336 C units, so it ends with the symbol
    // that starts with no more than one symbol's units left to keep.
    wire [14:0] packet_units = {1'b0, codewords, 8'd0} + {3'd0, codewords, 6'd0} + {5'd0, codewords, 4'd0};   // 336 C
    wire        up_to_one    = codewords[5:1] == 5'd0;
    wire        up_to_two    = (codewords[5:2] == 4'd0) & ~(codewords[1] & codewords[0]);
    wire        one_symbol   = tone_data_q[0] ? (tone_data_q[1] ? up_to_two : up_to_one) : (tone_data_q[1] & up_to_one);   // 336 C fits one symbol
    wire [9:0]  config_units = config_cb2 ? (config_qpsk ? 10'd734 : 10'd367) : (config_qpsk ? 10'd336 : 10'd168);
    wire [14:0] units_after  = symbol_units - {5'd0, config_units};
    wire        next_last    = symbol_units <= {4'd0, config_units, 1'b0};

    always @(posedge clk) begin
        if (rst) begin
            symbol_units <= 15'd0;
            last_symbol <= 1'b0;
        end else if (config_load) begin
            symbol_units <= packet_units;
            last_symbol <= one_symbol;
        end else if (symbol_end) begin
            symbol_units <= units_after;
            last_symbol <= next_last;
        end
    end

    always @(posedge clk) begin
        if (channel_gain)
            gain_hold <= tone_data_q;
    end

    // CHANNEL STORE
    wire [127:0] channel_word;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            assign channel_word[32*lane+31:32*lane] = {tone_data_q[20*lane+11:20*lane], gain_hold[20*lane+19:20*lane]};
        end
    endgenerate

    // The read address is the group of the next data beat, which the decode of the beat in the
    // input register picks from three values computed ahead of it.
    wire address_zero = channel_trailer | symbol_end;

    assign chan_write   = channel_weight;
    assign chan_enable  = channel_weight | channel_trailer | (state == STATE_DATA);
    assign chan_address = {8{~address_zero}} & (data_beat ? group_step : group);
    assign chan_wdata   = channel_word;

    // LANES
    // Lanes 2 and 3 of the last CB2 beat lie beyond the data tones.
    wire tail_e0 = config_cb2 & group_last;

    assign lane_valid = {4{data_beat}} & {~tail_e0, ~tail_e0, 2'b11};
    assign lane_tone  = tone_data_q;

    // KEEP SPACE
    // In the last symbol a unit is kept while its index in the symbol is below the units left.
    // The space is the units left less the index of the beat's first slot, negative for the
    // CB2 beat that holds the first second-half tone in lane 3.
    wire [9:0]  pair_base = {group, 2'b00} - (config_cb2 ? 10'd367 : 10'd168);
    wire [10:0] unit_base = config_qpsk ? {pair_base, 1'b0} : {pair_base[9], pair_base};
    wire [10:0] space_e0  = {1'b0, symbol_units[9:0]} - unit_base;

    // E1 BEAT REGISTER
    reg        data_e1;
    reg        start_e1;
    reg        abandon_e1;
    reg  [7:0] group_e1;
    reg  [7:0] partner_e1;          // pair-buffer word that this beat reads
    reg        cb2_e1;
    reg        qpsk_e1;
    reg  [7:0] scale_e1;
    reg        last_symbol_e1;
    reg [10:0] space_e1;

    always @(posedge clk) begin
        if (rst) begin
            data_e1 <= 1'b0;
            start_e1 <= 1'b0;
            abandon_e1 <= 1'b0;
        end else begin
            data_e1 <= data_beat;
            start_e1 <= data_beat & packet_fresh;
            abandon_e1 <= abandon;
        end
    end

    always @(posedge clk) begin
        group_e1 <= group;
        partner_e1 <= group - (config_cb2 ? 8'd91 : 8'd42);
        cb2_e1 <= config_cb2;
        qpsk_e1 <= config_qpsk;
        scale_e1 <= config_scale;
        last_symbol_e1 <= last_symbol;
        space_e1 <= space_e0;
    end

    // E1 LANE CLASSES
    wire boundary   = cb2_e1 & (group_e1 == 8'd91);
    wire second_all = cb2_e1 ? ((group_e1 > 8'd91) & (group_e1 < 8'd183)) : (group_e1 > 8'd41);
    wire tail       = cb2_e1 & (group_e1 == 8'd183);

    wire [3:0] second_lanes = second_all ? 4'b1111 : (boundary ? 4'b1000 : (tail ? 4'b0011 : 4'b0000));
    wire       second_beat  = second_lanes != 4'b0000;

    // E1 PAIR-BUFFER ADDRESSES
    wire [7:0] bypass_base = cb2_e1 ? 8'd90 : 8'd40;

    wire       write_e1         = data_e1 & (group_e1 < bypass_base);
    wire [1:0] bypass_load_e1   = {2{data_e1}} & {group_e1 == bypass_base + 8'd1, group_e1 == bypass_base};
    wire       read_e1          = data_e1 & second_beat & (partner_e1 < bypass_base);
    wire [1:0] bypass_select_e1 = {partner_e1 == bypass_base + 8'd1, partner_e1 == bypass_base};
    wire       fetch_e1         = data_e1 & second_beat & (partner_e1 <= bypass_base + 8'd1);

    // E1 KEEP BITS
    wire space_large = ~space_e1[10] & (space_e1[9:3] != 7'd0);

    wire [7:0] unit_slots = qpsk_e1 ?
        {second_lanes[3], second_lanes[3], second_lanes[2], second_lanes[2],
         second_lanes[1], second_lanes[1], second_lanes[0], second_lanes[0]} :
        {1'b0, second_lanes[3], 1'b0, second_lanes[2], 1'b0, second_lanes[1], 1'b0, second_lanes[0]};

    reg  [7:0] keep_e1;
    reg  [3:0] kept_e1;
    reg  [2:0] slot_offset;
    integer    slot;

    // The index of slot s is the first slot's plus s (QPSK) or s / 2 (SQPSK).
    always @(*) begin
        kept_e1 = 4'd0;
        for (slot = 0; slot < 8; slot = slot + 1) begin
            slot_offset = qpsk_e1 ? slot[2:0] : {1'b0, slot[2:1]};
            keep_e1[slot] = data_e1 & unit_slots[slot] & (~last_symbol_e1 | space_large | (~space_e1[10] & (space_e1[2:0] > slot_offset)));
            kept_e1 = kept_e1 + {3'd0, keep_e1[slot]};
        end
    end

    // E2 BEAT REGISTER
    reg        abandon_e2;
    reg  [3:0] kept_e2;

    always @(posedge clk) begin
        if (rst) begin
            abandon_e2 <= 1'b0;
            kept_e2 <= 4'd0;
        end else begin
            abandon_e2 <= abandon_e1;
            kept_e2 <= kept_e1;
        end
    end

    // SLOT CREDITS
    reg  [8:0] codeword_units;      // units kept in the open codeword
    reg  [2:0] taken;               // codeword slots taken since reset, modulo 8

    wire [8:0] codeword_sum  = codeword_units + {5'd0, kept_e2};
    wire       codeword_wrap = codeword_sum >= CODEWORD_UNITS;
    wire       take          = (kept_e2 != 4'd0) & ((codeword_units == 9'd0) | (codeword_sum > CODEWORD_UNITS));
    wire       give_back     = abandon_e2 & (codeword_units != 9'd0);

    always @(posedge clk) begin
        if (rst) begin
            codeword_units <= 9'd0;
            taken <= 3'd0;
        end else begin
            if (abandon_e2)
                codeword_units <= 9'd0;
            else if (codeword_wrap)
                codeword_units <= codeword_sum - CODEWORD_UNITS;
            else
                codeword_units <= codeword_sum;
            taken <= taken + {2'd0, take} - {2'd0, give_back};
        end
    end

    wire slots_full = (taken - read_pointer) == 3'd4;
    wire room       = (codeword_units != 9'd0) & (codeword_units <= ROOM_LIMIT);

    always @(posedge clk) begin
        tone_ready <= ~rst_request & (room | ~slots_full);
    end

    // TAGS, E2 TO E4
    reg [2:0]  read_pipe;
    reg [20:0] read_address_pipe;

    always @(posedge clk) begin
        if (rst)
            read_pipe <= 3'd0;
        else
            read_pipe <= {read_pipe[1:0], read_e1};
    end

    always @(posedge clk) begin
        read_address_pipe <= {read_address_pipe[13:0], partner_e1[6:0]};
    end

    assign pair_read         = read_pipe[2];
    assign pair_read_address = read_address_pipe[20:14];

    // TAGS, E2 TO E5
    reg [31:0] pair_control_pipe;
    reg [75:0] pair_data_pipe;

    wire [7:0]  pair_control_e1 = {write_e1, bypass_load_e1, fetch_e1, {4{data_e1}} & second_lanes};
    wire [18:0] pair_data_e1    = {group_e1[6:0], bypass_select_e1, cb2_e1, qpsk_e1, scale_e1};

    always @(posedge clk) begin
        if (rst)
            pair_control_pipe <= 32'd0;
        else
            pair_control_pipe <= {pair_control_pipe[23:0], pair_control_e1};
    end

    always @(posedge clk) begin
        pair_data_pipe <= {pair_data_pipe[56:0], pair_data_e1};
    end

    assign {pair_write, pair_bypass_load, pair_fetch, pair_second} = pair_control_pipe[31:24];
    assign {pair_write_address, pair_bypass_select, pair_rotate, pair_qpsk, pair_scale} = pair_data_pipe[75:57];

`ifdef DEMAP_SPEED_1250
    // TAGS, E2 TO E10
    // The speed grade's demappers end at E10, and the tags with them.
    reg  [89:0] unit_pipe;
    wire [9:0] unit_e1 = {data_e1, start_e1, keep_e1};

    always @(posedge clk) begin
        if (rst)
            unit_pipe <= 90'd0;
        else
            unit_pipe <= {unit_pipe[79:0], unit_e1};
    end

    assign {unit_valid, unit_start, unit_keep} = unit_pipe[89:80];
`else
    // TAGS, E2 TO E9
    reg  [79:0] unit_pipe;
    wire [9:0] unit_e1 = {data_e1, start_e1, keep_e1};

    always @(posedge clk) begin
        if (rst)
            unit_pipe <= 80'd0;
        else
            unit_pipe <= {unit_pipe[69:0], unit_e1};
    end

    assign {unit_valid, unit_start, unit_keep} = unit_pipe[79:70];
`endif

endmodule
