// Self-checking bench of the front end: ingress, channel store, lanes and pair buffer.
`timescale 1ns/1ps
module tb_demap_front;

  localparam integer SLOTS = 32;

  // CLOCK AND RESET
  reg clk = 1'b0;
  reg rst_request = 1'b1;
  reg rst = 1'b1;
  reg scan_en = 1'b0;

  always #0.444 clk = ~clk;

  always @(posedge clk) begin
    rst <= rst_request;
  end

  // DESIGN
  reg         tone_valid = 1'b0;
  wire        tone_ready;
  reg  [1:0]  tone_kind = 2'd0;
  reg         tone_last = 1'b0;
  reg  [79:0] tone_data = 80'd0;
  reg  [2:0]  read_pointer = 3'd0;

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
  wire [87:0]  lane_z;
  wire [39:0]  lane_g;
  wire [3:0]   align_valid;
  wire         align_qpsk;
  wire [7:0]   align_scale;
  wire [87:0]  align_z1;
  wire [39:0]  align_g1;
  wire [87:0]  align_z2;
  wire [39:0]  align_g2;

  demap_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .rst_request       (rst_request),
    .scan_en           (scan_en),
    .tone_valid        (tone_valid),
    .tone_ready        (tone_ready),
    .tone_kind         (tone_kind),
    .tone_last         (tone_last),
    .tone_data         (tone_data),
    .chan_enable       (chan_enable),
    .chan_write        (chan_write),
    .chan_address      (chan_address),
    .chan_wdata        (chan_wdata),
    .lane_valid        (lane_valid),
    .lane_tone         (lane_tone),
    .pair_read         (pair_read),
    .pair_read_address (pair_read_address),
    .pair_write        (pair_write),
    .pair_write_address(pair_write_address),
    .pair_bypass_load  (pair_bypass_load),
    .pair_fetch        (pair_fetch),
    .pair_bypass_select(pair_bypass_select),
    .pair_rotate       (pair_rotate),
    .pair_second       (pair_second),
    .pair_qpsk         (pair_qpsk),
    .pair_scale        (pair_scale),
    .unit_valid        (unit_valid),
    .unit_start        (unit_start),
    .unit_keep         (unit_keep),
    .read_pointer      (read_pointer)
  );

  demap_chan_store u_chan_store (
    .clk    (clk),
    .enable (chan_enable),
    .write  (chan_write),
    .address(chan_address),
    .wdata  (chan_wdata),
    .rdata  (chan_rdata)
  );

  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
      demap_mrc_lane u_mrc (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .in_valid  (lane_valid[lane]),
        .in_tone   (lane_tone[20*lane+19:20*lane]),
        .in_channel(chan_rdata[32*lane+31:32*lane]),
        .out_valid (),
        .out_z     (lane_z[22*lane+21:22*lane]),
        .out_g     (lane_g[10*lane+9:10*lane])
      );
    end
  endgenerate

  demap_pair_buf u_pair_buf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .read         (pair_read),
    .read_address (pair_read_address),
    .write        (pair_write),
    .write_address(pair_write_address),
    .bypass_load  (pair_bypass_load),
    .fetch        (pair_fetch),
    .bypass_select(pair_bypass_select),
    .rotate       (pair_rotate),
    .second       (pair_second),
    .qpsk         (pair_qpsk),
    .scale        (pair_scale),
    .lane_z       (lane_z),
    .lane_g       (lane_g),
    .align_valid  (align_valid),
    .align_qpsk   (align_qpsk),
    .align_scale  (align_scale),
    .align_z1     (align_z1),
    .align_g1     (align_g1),
    .align_z2     (align_z2),
    .align_g2     (align_g2)
  );

  // CHECK COUNTS
  integer cycle = 0;
  integer errors = 0;
  integer checks = 0;
  integer wrong_partner = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $error("cycle %0d: %s", cycle, message);
  endtask

  // RANDOM NUMBERS
  // Two generators seeded by +seed, one for the packets and one for the bus timing, so that
  // both simulators see the same stimulus whatever order they run the processes in.
  bit [31:0] random_state [0:1] = '{32'h2545f491, 32'h9b05688c};

  localparam integer PACKETS = 0;
  localparam integer TIMING = 1;

  function automatic bit [31:0] random_word(input integer stream);
    bit [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic integer random_below(input integer stream, input integer bound);
    return random_word(stream) % bound;
  endfunction

  // REFERENCE ARITHMETIC
  function automatic longint signed_field(input longint word, input integer lsb, input integer width);
    longint raw;
    raw = (word >> lsb) & ((longint'(1) << width) - 1);
    if (raw >= (longint'(1) << (width - 1)))
      raw = raw - (longint'(1) << width);
    return raw;
  endfunction

  function automatic longint limit(input longint value, input longint low, input longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  // Word {g, zQ, zI} of one tone from its received value and channel word.
  function automatic [31:0] product_of(input [19:0] tone, input [31:0] channel);
    longint r_i, r_q, h_i, h_q, w, p_i, p_q, m, z_i, z_q, g;
    r_i = signed_field(tone, 0, 10);
    r_q = signed_field(tone, 10, 10);
    h_i = signed_field(channel, 0, 10);
    h_q = signed_field(channel, 10, 10);
    w = channel[31:20];
    p_i = h_i * r_i + h_q * r_q;
    p_q = h_i * r_q - h_q * r_i;
    m = h_i * h_i + h_q * h_q;
    z_i = limit(((((p_i + 128) >>> 8) * w) + 1024) >>> 11, -1023, 1023);
    z_q = limit(((((p_q + 128) >>> 8) * w) + 1024) >>> 11, -1023, 1023);
    g = limit(((((m + 128) >> 8) * w) + 1024) >> 11, 0, 1023);
    return {g[9:0], z_q[10:0], z_i[10:0]};
  endfunction

  // REFERENCE DECODER
  localparam integer IDLE = 0;
  localparam integer CHANNEL = 1;
  localparam integer DATA = 2;

  integer    model_state = IDLE;
  bit        model_cb2;
  bit        model_qpsk;
  bit [7:0]  model_scale;
  integer    model_codewords;
  integer    model_beat;               // beat within the channel packet or the symbol
  integer    model_symbols;
  integer    model_units;              // units of the packet so far, padding included
  bit        model_fresh;
  integer    model_codeword_units;
  integer    model_taken;
  bit [79:0] model_gains;
  bit [31:0] channel_words [0:1023];
  bit [31:0] half_products [0:1023];

  // Expected outputs, by the cycle at whose edge they are sampled.
  bit [3:0]   expect_lane_valid [0:SLOTS-1];
  bit [3:0]   expect_align_valid [0:SLOTS-1];
  bit         expect_align_qpsk [0:SLOTS-1];
  bit [7:0]   expect_align_scale [0:SLOTS-1];
  bit [127:0] expect_align_first [0:SLOTS-1];
  bit [127:0] expect_align_second [0:SLOTS-1];
  bit         expect_unit_valid [0:SLOTS-1];
  bit         expect_unit_start [0:SLOTS-1];
  bit [7:0]   expect_unit_keep [0:SLOTS-1];

  // COVERAGE
  integer pairs_seen [0:1][0:3];
  integer kept_units = 0;
  integer padding_units = 0;
  integer malformed_seen = 0;
  integer abandons_seen = 0;
  integer packets_done = 0;
  integer starts_seen = 0;
  integer give_backs = 0;
  integer ready_low_full = 0;
  integer resets_seen = 0;

  function automatic integer groups_of(input bit cb2);
    return cb2 ? 184 : 84;
  endfunction

  function automatic integer tones_of(input bit cb2);
    return cb2 ? 734 : 336;
  endfunction

  function automatic integer units_of(input bit cb2, input bit qpsk);
    return qpsk ? tones_of(cb2) : tones_of(cb2) / 2;
  endfunction

  task automatic model_reset();
    model_state = IDLE;
    model_codeword_units = 0;
    model_taken = 0;
    model_fresh = 0;
  endtask

  task automatic model_abandon();
    if (model_state != IDLE) begin
      abandons_seen = abandons_seen + 1;
      if (model_codeword_units != 0) begin
        model_taken = model_taken - 1;
        give_backs = give_backs + 1;
      end
      model_codeword_units = 0;
    end
  endtask

  task automatic model_beat_in(input integer now, input bit [1:0] kind, input bit last, input bit [79:0] data);
    integer groups;
    integer tones;
    integer pairs;
    integer tone;
    integer unit_slot;
    integer later;
    bit [31:0] product;
    bit [31:0] partner;
    groups = groups_of(model_cb2);
    tones = tones_of(model_cb2);
    pairs = tones / 2;
    if (kind == 2'd2 && last && data[15:10] != 6'd0) begin
      model_abandon();
      model_state = CHANNEL;
      model_cb2 = data[0];
      model_qpsk = data[1];
      model_scale = data[9:2];
      model_codewords = data[15:10];
      model_beat = 0;
      model_fresh = 1;
    end else if (model_state == CHANNEL && kind == 2'd1 && last == (model_beat == 2 * groups)) begin
      if (model_beat == 2 * groups) begin
        model_state = DATA;
        model_beat = 0;
        model_symbols = 0;
        model_units = 0;
      end else begin
        if (model_beat % 2 == 0) begin
          model_gains = data;
        end else begin
          for (int l = 0; l < 4; l++)
            channel_words[4 * (model_beat / 2) + l] = {data[20*l +: 12], model_gains[20*l +: 20]};
        end
        model_beat = model_beat + 1;
      end
    end else if (model_state == DATA && kind == 2'd0 && last == (model_beat == groups - 1)) begin
      later = (now + 6) % SLOTS;
      expect_align_qpsk[later] = model_qpsk;
      expect_align_scale[later] = model_scale;
      later = (now + 9) % SLOTS;
      expect_unit_valid[later] = 1'b1;
      expect_unit_start[later] = model_fresh;
      if (model_fresh)
        starts_seen = starts_seen + 1;
      model_fresh = 0;
      for (int l = 0; l < 4; l++) begin
        tone = 4 * model_beat + l;
        if (tone < tones) begin
          expect_lane_valid[now % SLOTS][l] = 1'b1;
          product = product_of(data[20*l +: 20], channel_words[tone]);
          if (tone < pairs) begin
            half_products[tone] = product;
          end else begin
            partner = half_products[tone - pairs + wrong_partner];
            later = (now + 6) % SLOTS;
            expect_align_valid[later][l] = 1'b1;
            expect_align_first[later][32*l +: 32] = partner;
            expect_align_second[later][32*l +: 32] = product;
            pairs_seen[model_cb2][l] = pairs_seen[model_cb2][l] + 1;
            for (int axis = 0; axis < (model_qpsk ? 2 : 1); axis++) begin
              unit_slot = 2 * l + axis;
              if (model_units < 336 * model_codewords) begin
                expect_unit_keep[(now + 9) % SLOTS][unit_slot] = 1'b1;
                if (model_codeword_units == 0)
                  model_taken = model_taken + 1;
                model_codeword_units = (model_codeword_units + 1) % 336;
                kept_units = kept_units + 1;
              end else begin
                padding_units = padding_units + 1;
              end
              model_units = model_units + 1;
            end
          end
        end
      end
      model_beat = model_beat + 1;
      if (model_beat == groups) begin
        model_beat = 0;
        model_symbols = model_symbols + 1;
        if (model_symbols == (336 * model_codewords + units_of(model_cb2, model_qpsk) - 1) / units_of(model_cb2, model_qpsk)) begin
          model_state = IDLE;
          packets_done = packets_done + 1;
          if (model_codeword_units != 0)
            fail("packet ended inside a codeword");
        end
      end
    end else begin
      malformed_seen = malformed_seen + 1;
      model_abandon();
      model_state = IDLE;
    end
  endtask

  // SLOT MODEL
  // The bench stands in for the deinterleaver's slots: it counts the kept units that leave E9,
  // reads a whole codeword out after a delay and returns the read pointer through three registers.
  integer write_pointer = 0;
  integer write_units = 0;
  integer read_count = 0;
  integer read_timer = 0;
  bit     stall = 1'b0;
  bit [2:0] pointer_delay [0:1];

  always @(posedge clk) begin
    if (rst) begin
      write_pointer <= 0;
      write_units <= 0;
      read_count <= 0;
      read_timer <= 0;
      pointer_delay[0] <= 3'd0;
      pointer_delay[1] <= 3'd0;
      read_pointer <= 3'd0;
    end else begin
      pointer_delay[0] <= read_count[2:0];
      pointer_delay[1] <= pointer_delay[0];
      read_pointer <= pointer_delay[1];
      if (!stall && read_count != write_pointer) begin
        if (read_timer == 44) begin
          read_timer <= 0;
          read_count <= read_count + 1;
        end else begin
          read_timer <= read_timer + 1;
        end
      end
    end
  end

  always @(posedge clk) begin
    integer units_now;
    integer pointer_now;
    if (!rst && unit_valid) begin
      units_now = unit_start ? 0 : write_units;
      pointer_now = write_pointer;
      for (int s = 0; s < 8; s++) begin
        if (unit_keep[s]) begin
          checks = checks + 1;
          if (pointer_now - read_count >= 4)
            fail($sformatf("unit for slot of codeword %0d while codeword %0d is unread", pointer_now, read_count));
          units_now = units_now + 1;
          if (units_now == 336) begin
            units_now = 0;
            pointer_now = pointer_now + 1;
          end
        end
      end
      write_units <= units_now;
      write_pointer <= pointer_now;
    end
  end

  // MONITOR
  bit        held_beat = 1'b0;
  bit [1:0]  held_kind;
  bit        held_last;
  bit [79:0] held_data;
  bit        expect_ready = 1'b0;
  integer    codeword_history [0:3];
  integer    taken_history [0:3];

  always @(posedge clk) begin
    integer now;
    integer room;
    integer used;
    now = cycle % SLOTS;

    if (rst) begin
      model_reset();
      for (int d = 1; d < SLOTS; d++) begin
        expect_lane_valid[(cycle + d) % SLOTS] = 4'd0;
        expect_align_valid[(cycle + d) % SLOTS] = 4'd0;
        expect_unit_valid[(cycle + d) % SLOTS] = 1'b0;
        expect_unit_start[(cycle + d) % SLOTS] = 1'b0;
        expect_unit_keep[(cycle + d) % SLOTS] = 8'd0;
      end
    end else if (held_beat) begin
      model_beat_in(cycle, held_kind, held_last, held_data);
    end

    // ports
    checks = checks + 1;
    if (cycle < 2) begin
      // registers take their reset values in the first cycles
    end else if (tone_ready !== expect_ready)
      fail($sformatf("tone_ready %b, expected %b", tone_ready, expect_ready));
    if (rst && tone_ready)
      fail("tone_ready high in reset");
    if (!rst && !tone_ready && !rst_request)
      ready_low_full = ready_low_full + 1;

    // E0 lanes
    checks = checks + 1;
    if (cycle < 2 || rst) begin
      // a beat taken as reset starts reaches the lanes, which the same reset clears
    end else if (lane_valid !== expect_lane_valid[now])
      fail($sformatf("lane valid %b, expected %b", lane_valid, expect_lane_valid[now]));
    if (lane_valid != 4'd0 && lane_tone !== held_data)
      fail("lane tone is not the accepted beat");

    // E6 alignment
    checks = checks + 1;
    if (cycle >= 2 && align_valid !== expect_align_valid[now])
      fail($sformatf("align valid %b, expected %b", align_valid, expect_align_valid[now]));
    for (int l = 0; l < 4; l++) begin
      if (expect_align_valid[now][l]) begin
        checks = checks + 1;
        if ({align_g1[10*l +: 10], align_z1[22*l +: 22]} !== expect_align_first[now][32*l +: 32])
          fail($sformatf("lane %0d partner %h, expected %h", l, {align_g1[10*l +: 10], align_z1[22*l +: 22]}, expect_align_first[now][32*l +: 32]));
        if ({align_g2[10*l +: 10], align_z2[22*l +: 22]} !== expect_align_second[now][32*l +: 32])
          fail($sformatf("lane %0d tone %h, expected %h", l, {align_g2[10*l +: 10], align_z2[22*l +: 22]}, expect_align_second[now][32*l +: 32]));
      end
    end
    if (expect_align_valid[now] != 4'd0) begin
      checks = checks + 1;
      if (align_qpsk !== expect_align_qpsk[now] || align_scale !== expect_align_scale[now])
        fail("modulation or scale not carried with the beat");
    end

    // E9 units
    checks = checks + 1;
    if (cycle >= 2 && (unit_valid !== expect_unit_valid[now] || unit_start !== expect_unit_start[now] || unit_keep !== expect_unit_keep[now]))
      fail($sformatf("units valid %b start %b keep %b, expected %b %b %b", unit_valid, unit_start, unit_keep,
                     expect_unit_valid[now], expect_unit_start[now], expect_unit_keep[now]));

    // pair-buffer port
    if (pair_read && pair_write)
      fail("pair-buffer read and write in one cycle");

    expect_lane_valid[now] = 4'd0;
    expect_align_valid[now] = 4'd0;
    expect_unit_valid[now] = 1'b0;
    expect_unit_start[now] = 1'b0;
    expect_unit_keep[now] = 8'd0;

    // Next tone_ready. The slot counts of the design lag the model by two edges, so the rule
    // works on the model's counts of three edges ago and keeps room for five beats.
    if (rst) begin
      for (int d = 0; d < 4; d++) begin
        codeword_history[d] = 0;
        taken_history[d] = 0;
      end
    end
    codeword_history[cycle % 4] = model_codeword_units;
    taken_history[cycle % 4] = model_taken;
    room = (codeword_history[(cycle + 1) % 4] != 0) ? 336 - codeword_history[(cycle + 1) % 4] : 0;
    used = (taken_history[(cycle + 1) % 4] - read_pointer) & 7;
    expect_ready = !rst_request && (room >= 40 || used < 4);

    held_beat = tone_valid && tone_ready;
    held_kind = tone_kind;
    held_last = tone_last;
    held_data = tone_data;
    cycle = cycle + 1;
  end

  // DRIVER
  typedef struct packed {
    bit [1:0]  kind;
    bit        last;
    bit [79:0] data;
  } beat_t;

  beat_t  beats [$];
  integer gap_percent = 0;

  always @(posedge clk) begin
    if (tone_valid && tone_ready)
      void'(beats.pop_front());
    if (tone_valid && !tone_ready) begin
      // held until taken
    end else if (beats.size() != 0 && random_below(TIMING, 100) >= gap_percent) begin
      tone_valid <= 1'b1;
      tone_kind <= beats[0].kind;
      tone_last <= beats[0].last;
      tone_data <= beats[0].data;
    end else begin
      tone_valid <= 1'b0;
      tone_kind <= random_word(TIMING);
      tone_last <= random_word(TIMING);
      tone_data <= {random_word(TIMING), random_word(TIMING), random_word(TIMING)};
    end
  end

  // STIMULUS
  function automatic bit [79:0] random_data();
    return {random_word(PACKETS), random_word(PACKETS), random_word(PACKETS)};
  endfunction

  task automatic push(input bit [1:0] kind, input bit last, input bit [79:0] data);
    beat_t beat;
    beat.kind = kind;
    beat.last = last;
    beat.data = data;
    beats.push_back(beat);
  endtask

  task automatic push_config(input bit cb2, input bit qpsk, input integer codewords);
    bit [79:0] data;
    data = random_data();
    data[0] = cb2;
    data[1] = qpsk;
    data[15:10] = codewords[5:0];
    push(2'd2, 1'b1, data);
  endtask

  task automatic push_channel(input bit cb2);
    for (int beat = 0; beat < 2 * groups_of(cb2); beat++)
      push(2'd1, 1'b0, random_data());
    push(2'd1, 1'b1, random_data());
  endtask

  task automatic push_symbols(input bit cb2, input integer symbols);
    for (int symbol = 0; symbol < symbols; symbol++)
      for (int beat = 0; beat < groups_of(cb2); beat++)
        push(2'd0, beat == groups_of(cb2) - 1, random_data());
  endtask

  function automatic integer symbols_of(input bit cb2, input bit qpsk, input integer codewords);
    return (336 * codewords + units_of(cb2, qpsk) - 1) / units_of(cb2, qpsk);
  endfunction

  task automatic push_packet(input bit cb2, input bit qpsk, input integer codewords);
    push_config(cb2, qpsk, codewords);
    push_channel(cb2);
    push_symbols(cb2, symbols_of(cb2, qpsk, codewords));
  endtask

  task automatic drain();
    while (beats.size() != 0 || tone_valid)
      @(negedge clk);
    repeat (16) @(negedge clk);
  endtask

  task automatic reset_for(input integer length);
    @(negedge clk);
    rst_request <= 1'b1;
    resets_seen = resets_seen + 1;
    repeat (length) @(negedge clk);
    rst_request <= 1'b0;
  endtask

  // Malformed cases, each inside a packet that then goes on as the sender planned.
  task automatic push_malformed(input integer which, input bit cb2, input bit qpsk);
    integer groups;
    groups = groups_of(cb2);
    case (which)
      0: begin  // reserved kind inside a symbol
        push_config(cb2, qpsk, 2);
        push_channel(cb2);
        push_symbols(cb2, 1);
        for (int beat = 0; beat < 10; beat++)
          push(2'd0, 1'b0, random_data());
        push(2'd3, 1'b0, random_data());
        push_symbols(cb2, 1);
      end
      1: begin  // tone_last missing from a symbol's last beat
        push_config(cb2, qpsk, 3);
        push_channel(cb2);
        for (int beat = 0; beat < groups + 5; beat++)
          push(2'd0, 1'b0, random_data());
      end
      2: begin  // tone_last early in a symbol
        push_config(cb2, qpsk, 1);
        push_channel(cb2);
        for (int beat = 0; beat < groups / 2 + 3; beat++)
          push(2'd0, 1'b0, random_data());
        push(2'd0, 1'b1, random_data());
        push_symbols(cb2, 1);
      end
      3: begin  // tone_last on a channel beat that is not the trailer
        push_config(cb2, qpsk, 1);
        for (int beat = 0; beat < 7; beat++)
          push(2'd1, 1'b0, random_data());
        push(2'd1, 1'b1, random_data());
        push_symbols(cb2, 1);
      end
      4: begin  // data beat in the trailer's place
        push_config(cb2, qpsk, 1);
        for (int beat = 0; beat < 2 * groups; beat++)
          push(2'd1, 1'b0, random_data());
        push_symbols(cb2, 1);
      end
      5: begin  // configuration with no codewords inside a packet
        push_config(cb2, qpsk, 2);
        push_channel(cb2);
        push_symbols(cb2, 1);
        for (int beat = 0; beat < 20; beat++)
          push(2'd0, 1'b0, random_data());
        push_config(!cb2, qpsk, 0);
        push_symbols(cb2, 1);
      end
      6: begin  // configuration without tone_last
        push_config(cb2, qpsk, 1);
        push_channel(cb2);
        push(2'd2, 1'b0, 80'h2 | ({74'd0, 6'd1} << 10));
        push_symbols(cb2, 1);
      end
      7: begin  // data after the packet's last symbol, then a channel beat while idle
        push_packet(cb2, qpsk, 1);
        push_symbols(cb2, 1);
        push(2'd1, 1'b0, random_data());
      end
      8: begin  // channel beat in the data state
        push_config(cb2, qpsk, 2);
        push_channel(cb2);
        for (int beat = 0; beat < groups + 30; beat++)
          push(2'd0, beat == groups - 1, random_data());
        push(2'd1, 1'b0, random_data());
        push_symbols(cb2, 1);
      end
      9: begin  // configuration inside a packet starts a new one
        push_config(cb2, qpsk, 3);
        push_channel(cb2);
        push_symbols(cb2, 1);
        for (int beat = 0; beat < groups / 3; beat++)
          push(2'd0, 1'b0, random_data());
        push_packet(!cb2, !qpsk, 1);
      end
      default: begin  // channel packet before any configuration
        push_channel(cb2);
      end
    endcase
  endtask

  // SCENARIOS
  // The scenario moves on falling edges, so the driver sees every push at the next rising edge.
  initial begin
    integer cb2;
    integer qpsk;
    integer packets_before_reset;
    integer seed;
    for (int w = 0; w < 2; w++)
      for (int l = 0; l < 4; l++)
        pairs_seen[w][l] = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      random_state[PACKETS] = random_state[PACKETS] ^ (seed * 32'h9e3779b9);
      random_state[TIMING] = random_state[TIMING] ^ (seed * 32'h85ebca6b);
    end
    // +wrong_partner expects each tone's neighbour as its partner, so the pairing check must fail.
    if ($test$plusargs("wrong_partner"))
      wrong_partner = 1;

    // reset, and a data beat in the first cycle that tone_ready is high
    push(2'd0, 1'b1, random_data());
    repeat (6) @(negedge clk);
    rst_request <= 1'b0;
    drain();

    // every width and modulation at full rate, one packet right behind the other
    push_packet(0, 1, 1);
    push_packet(0, 0, 2);
    push_packet(1, 1, 3);
    push_packet(1, 0, 2);
    push_packet(0, 1, 2);
    drain();

    // the same with gaps
    gap_percent = 40;
    push_packet(1, 1, 1);
    push_packet(0, 0, 1);
    drain();
    gap_percent = 0;

    // malformed input
    for (int which = 0; which <= 10; which++) begin
      push_malformed(which, which % 2, (which / 2) % 2);
      push_packet(which % 2, 1, 1);
    end
    drain();

    // slots held by a stalled decoder
    stall = 1'b1;
    push_packet(0, 1, 7);
    repeat (3000) @(negedge clk);
    if (beats.size() == 0)
      fail("tone bus kept going with every slot full");
    stall = 1'b0;
    drain();
    stall = 1'b1;
    push_packet(1, 0, 6);
    repeat (4000) @(negedge clk);
    stall = 1'b0;
    drain();

    // reset inside a packet: a data beat is offered in the first cycle that tone_ready is
    // high, and the rest of the packet is dropped for want of a configuration
    push_packet(1, 1, 3);
    repeat (500) @(negedge clk);
    reset_for(4);
    drain();

    packets_before_reset = packets_done;

    // a configuration offered through the reset is taken in the first cycle of tone_ready
    @(negedge clk);
    rst_request <= 1'b1;
    resets_seen = resets_seen + 1;
    wait (!tone_ready);
    push_packet(0, 1, 1);
    repeat (4) @(negedge clk);
    rst_request <= 1'b0;
    drain();
    if (packets_done == packets_before_reset)
      fail("configuration in the first ready cycle was not taken");

    push_packet(0, 0, 2);
    repeat (200) @(negedge clk);
    reset_for(6);
    drain();

    // random traffic, with stalls and the odd malformed packet
    for (int round = 0; round < 24; round++) begin
      cb2 = random_below(PACKETS, 2);
      qpsk = random_below(PACKETS, 2);
      gap_percent = random_below(PACKETS, 4) * 15;
      stall = random_below(PACKETS, 5) == 0;
      if (random_below(PACKETS, 6) == 0)
        push_malformed(random_below(PACKETS, 11), cb2, qpsk);
      push_packet(cb2, qpsk, 1 + random_below(PACKETS, 4));
      repeat (300) @(negedge clk);
      stall = 1'b0;
      drain();
    end
    repeat (400) @(negedge clk);

    // coverage
    for (int w = 0; w < 2; w++)
      for (int l = 0; l < 4; l++)
        if (pairs_seen[w][l] == 0)
          fail($sformatf("no pair checked at %s lane %0d", w ? "CB2" : "CB1", l));
    if (malformed_seen < 11 || abandons_seen < 8 || give_backs == 0 || padding_units == 0)
      fail("malformed input, abandons or padding not covered");
    if (ready_low_full < 100)
      fail("slots never filled");
    $display("front bench: %0d checks, %0d pairs, %0d kept and %0d padding units, %0d packets, %0d starts",
             checks, pairs_seen[0][0] + pairs_seen[0][1] + pairs_seen[0][2] + pairs_seen[0][3]
             + pairs_seen[1][0] + pairs_seen[1][1] + pairs_seen[1][2] + pairs_seen[1][3],
             kept_units, padding_units, packets_done, starts_seen);
    $display("front bench: %0d malformed beats, %0d packets abandoned, %0d slots given back, %0d cycles full, %0d resets",
             malformed_seen, abandons_seen, give_backs, ready_low_full, resets_seen);
    if (errors != 0)
      $fatal(1, "front bench: %0d errors", errors);
    $display("front bench: 1 passed, 0 failed");
    $finish;
  end

endmodule
