// Soft demapper of one spatial stream, tone bus in and LLR bus out.
module demap (
    input  wire        demap_clk,
    input  wire        dec_clk,
    input  wire        demap_rst_n,
    input  wire        dec_rst_n,

    input  wire        tone_valid,
    output wire        tone_ready,
    input  wire [1:0]  tone_kind,
    input  wire        tone_last,
    input  wire [79:0] tone_data,

    output wire        llr_valid,
    input  wire        llr_ready,
    output wire        llr_first,
    output wire        llr_last,
    output wire [95:0] llr_data,

    input  wire        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [7:0]  scan_in,         // joined to the chains after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [7:0]  scan_out
);

    // RESET SYNCHRONIZERS
    wire demap_rst_n_at_demap;
    wire dec_rst_n_at_demap;
    wire demap_rst_n_at_dec;
    wire dec_rst_n_at_dec;

    demap_sync u_sync_demap_rst_demap (
        .clk   (demap_clk),
        .clear (1'b0),
        .d     (demap_rst_n),
        .q     (demap_rst_n_at_demap)
    );

    demap_sync u_sync_dec_rst_demap (
        .clk   (demap_clk),
        .clear (1'b0),
        .d     (dec_rst_n),
        .q     (dec_rst_n_at_demap)
    );

    demap_sync u_sync_demap_rst_dec (
        .clk   (dec_clk),
        .clear (1'b0),
        .d     (demap_rst_n),
        .q     (demap_rst_n_at_dec)
    );

    demap_sync u_sync_dec_rst_dec (
        .clk   (dec_clk),
        .clear (1'b0),
        .d     (dec_rst_n),
        .q     (dec_rst_n_at_dec)
    );

    // The demap domain takes its reset one register later than the synchronizers give it, and
    // tone_ready falls on the synchronizer output, so that no beat is taken in a reset cycle.
    wire demap_rst_request = ~demap_rst_n_at_demap | ~dec_rst_n_at_demap;
    reg  demap_rst;

    always @(posedge demap_clk) begin
        demap_rst <= demap_rst_request;
    end

    // The decoder domain takes the synchronizer outputs as they are, so that llr_valid falls
    // within three decoder cycles.
    wire dec_rst = ~demap_rst_n_at_dec | ~dec_rst_n_at_dec;

    // INGRESS
    wire         chan_enable;
    wire         chan_write;
    wire [7:0]   chan_address;
    wire [127:0] chan_wdata;
    wire [127:0] chan_rdata;
    wire [3:0]   lane_valid;
    wire [79:0]  lane_tone;
    wire         pair_read;
    wire [6:0]   pair_read_address;
    wire         pair_write;
    wire [6:0]   pair_write_address;
    wire [1:0]   pair_bypass_load;
    wire         pair_fetch;
    wire [1:0]   pair_bypass_select;
    wire         pair_rotate;
    wire [3:0]   pair_second;
    wire         pair_qpsk;
    wire [7:0]   pair_scale;
    wire         unit_valid;
    wire         unit_start;
    wire [7:0]   unit_keep;
    wire [2:0]   read_pointer;

    demap_ingress u_ingress (
        .clk                (demap_clk),
        .rst                (demap_rst),
        .rst_request        (demap_rst_request),
        .scan_en            (scan_en),
        .tone_valid         (tone_valid),
        .tone_ready         (tone_ready),
        .tone_kind          (tone_kind),
        .tone_last          (tone_last),
        .tone_data          (tone_data),
        .chan_enable        (chan_enable),
        .chan_write         (chan_write),
        .chan_address       (chan_address),
        .chan_wdata         (chan_wdata),
        .lane_valid         (lane_valid),
        .lane_tone          (lane_tone),
        .pair_read          (pair_read),
        .pair_read_address  (pair_read_address),
        .pair_write         (pair_write),
        .pair_write_address (pair_write_address),
        .pair_bypass_load   (pair_bypass_load),
        .pair_fetch         (pair_fetch),
        .pair_bypass_select (pair_bypass_select),
        .pair_rotate        (pair_rotate),
        .pair_second        (pair_second),
        .pair_qpsk          (pair_qpsk),
        .pair_scale         (pair_scale),
        .unit_valid         (unit_valid),
        .unit_start         (unit_start),
        .unit_keep          (unit_keep),
        .read_pointer       (read_pointer)
    );

    // CHANNEL STORE
    demap_chan_store u_chan_store (
        .clk     (demap_clk),
`ifdef DEMAP_MACRO_CLOCK_GATE
        .scan_en (scan_en),
`endif
        .enable  (chan_enable),
        .write   (chan_write),
        .address (chan_address),
        .wdata   (chan_wdata),
        .rdata   (chan_rdata)
    );

    // MAXIMUM-RATIO LANES
    // The beat tags carry validity down the pipeline. The valid outputs of the lanes and
    // demappers only gate their own clocks, so they stay open here.
    /* verilator lint_off PINCONNECTEMPTY */
    wire [87:0] lane_z;
    wire [39:0] lane_g;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            demap_mrc_lane u_mrc (
                .clk        (demap_clk),
                .rst        (demap_rst),
                .scan_en    (scan_en),
                .in_valid   (lane_valid[lane]),
                .in_tone    (lane_tone[20*lane+19:20*lane]),
                .in_channel (chan_rdata[32*lane+31:32*lane]),
                .out_valid  (),
                .out_z      (lane_z[22*lane+21:22*lane]),
                .out_g      (lane_g[10*lane+9:10*lane])
            );
        end
    endgenerate

    // PAIR BUFFER
    wire [3:0]  align_valid;
    wire        align_qpsk;
    wire [7:0]  align_scale;
    wire [87:0] align_z1;
    wire [39:0] align_g1;
    wire [87:0] align_z2;
    wire [39:0] align_g2;

    demap_pair_buf u_pair_buf (
        .clk           (demap_clk),
        .rst           (demap_rst),
        .scan_en       (scan_en),
        .read          (pair_read),
        .read_address  (pair_read_address),
        .write         (pair_write),
        .write_address (pair_write_address),
        .bypass_load   (pair_bypass_load),
        .fetch         (pair_fetch),
        .bypass_select (pair_bypass_select),
        .rotate        (pair_rotate),
        .second        (pair_second),
        .qpsk          (pair_qpsk),
        .scale         (pair_scale),
        .lane_z        (lane_z),
        .lane_g        (lane_g),
        .align_valid   (align_valid),
        .align_qpsk    (align_qpsk),
        .align_scale   (align_scale),
        .align_z1      (align_z1),
        .align_g1      (align_g1),
        .align_z2      (align_z2),
        .align_g2      (align_g2)
    );

    // JOINT DEMAPPERS
    wire [95:0] units;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_demap
            demap_joint u_joint (
                .clk       (demap_clk),
                .rst       (demap_rst),
                .scan_en   (scan_en),
                .in_valid  (align_valid[lane]),
                .in_qpsk   (align_qpsk),
                .in_scale  (align_scale),
                .in_z1     (align_z1[22*lane+21:22*lane]),
                .in_g1     (align_g1[10*lane+9:10*lane]),
                .in_z2     (align_z2[22*lane+21:22*lane]),
                .in_g2     (align_g2[10*lane+9:10*lane]),
                .out_valid (),
                .out_units (units[24*lane+23:24*lane])
            );
        end
    endgenerate

    /* verilator lint_on PINCONNECTEMPTY */

    // DEINTERLEAVER
    demap_deint u_deint (
        .demap_clk    (demap_clk),
        .dec_clk      (dec_clk),
        .demap_rst    (demap_rst),
        .dec_rst      (dec_rst),
        .scan_en      (scan_en),
        .in_valid     (unit_valid),
        .in_start     (unit_start),
        .in_keep      (unit_keep),
        .in_units     (units),
        .read_pointer (read_pointer),
        .llr_valid    (llr_valid),
        .llr_ready    (llr_ready),
        .llr_first    (llr_first),
        .llr_last     (llr_last),
        .llr_data     (llr_data)
    );

    // SCAN
    assign scan_out = 8'd0;

endmodule
