// Self-checking bench of the deinterleaver against the interleaver formula, with random keeps, starts, stalls and resets.
`timescale 1ps/1ps
module tb_demap_deint;

  localparam integer UNITS = 336;
  localparam integer BEATS = 42;
  localparam integer SLOTS = 4;
  localparam integer SETTLE = 4;        // decoder cycles of llr_ready high after which no beat may be missing

  // PHASES
  localparam integer PHASE_NORMAL = 0;
  localparam integer PHASE_STALL = 1;
  localparam integer PHASE_CHOPPY = 2;
  localparam integer PHASE_STREAM = 3;
  localparam integer PHASE_DRAIN = 4;

  integer demap_period = 889;
  integer dec_period = 1000;
  integer codewords_a_phase = 40;

  reg demap_clk = 1'b0;
  reg dec_clk = 1'b0;
  reg demap_rst_n = 1'b0;
  reg dec_rst_n = 1'b0;
  reg scan_en = 1'b0;

  reg        in_valid = 1'b0;
  reg        in_start = 1'b0;
  reg [7:0]  in_keep = 8'd0;
  reg [95:0] in_units = 96'd0;
  reg        llr_ready = 1'b0;

  wire [2:0]  read_pointer;
  wire        llr_valid;
  wire        llr_first;
  wire        llr_last;
  wire [95:0] llr_data;

  // RESET SYNCHRONIZERS
  // Each pin reaches each domain through two flops, and a domain is in reset
  // while it sees either pin.
  reg [1:0] demap_sees_demap_pin = 2'b11;
  reg [1:0] demap_sees_dec_pin = 2'b11;
  reg [1:0] dec_sees_demap_pin = 2'b11;
  reg [1:0] dec_sees_dec_pin = 2'b11;

  always @(posedge demap_clk) begin
    demap_sees_demap_pin <= {demap_sees_demap_pin[0], ~demap_rst_n};
    demap_sees_dec_pin <= {demap_sees_dec_pin[0], ~dec_rst_n};
  end

  always @(posedge dec_clk) begin
    dec_sees_demap_pin <= {dec_sees_demap_pin[0], ~demap_rst_n};
    dec_sees_dec_pin <= {dec_sees_dec_pin[0], ~dec_rst_n};
  end

  wire demap_rst = demap_sees_demap_pin[1] | demap_sees_dec_pin[1];
  wire dec_rst = dec_sees_demap_pin[1] | dec_sees_dec_pin[1];

  demap_deint dut (
    .demap_clk   (demap_clk),
    .dec_clk     (dec_clk),
    .demap_rst   (demap_rst),
    .dec_rst     (dec_rst),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_start    (in_start),
    .in_keep     (in_keep),
    .in_units    (in_units),
    .read_pointer(read_pointer),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_first   (llr_first),
    .llr_last    (llr_last),
    .llr_data    (llr_data)
  );

  // RANDOM NUMBERS
  // The bench draws from its own generator, so a seed gives the same run in
  // every simulator.
  reg [63:0] random_state = 64'h9e3779b97f4a7c15;

  function automatic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    random32 = random_state[63:32];
  endfunction

  // CLOCKS
  initial begin
    integer seed;
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ ({32'd0, seed} * 64'h2545f4914f6cdd1d);
    void'($value$plusargs("demap_period=%d", demap_period));
    void'($value$plusargs("dec_period=%d", dec_period));
    void'($value$plusargs("codewords=%d", codewords_a_phase));
    #(random32() % dec_period);
    forever begin
      dec_clk = 1'b1;
      #(dec_period / 2);
      dec_clk = 1'b0;
      #(dec_period - dec_period / 2);
    end
  end

  initial begin
    #1;
    forever begin
      demap_clk = 1'b1;
      #(demap_period / 2);
      demap_clk = 1'b0;
      #(demap_period - demap_period / 2);
    end
  end

  // SHARED STATE
  integer errors = 0;
  integer phase = PHASE_NORMAL;
  integer epoch = 0;                    // demap resets seen
  logic [11:0] unit_queue[$];           // units of whole codewords, in write order
  integer epoch_queue[$];               // epoch of each queued codeword

  // counts for the coverage checks at the end
  integer codewords_written = 0;
  integer codewords_delivered = 0;
  integer codewords_cut = 0;
  integer codewords_dropped = 0;        // whole, and not yet shown at a reset
  integer beats_delivered = 0;
  integer starts_sent = 0;
  integer partials_dropped = 0;
  integer spanning_beats = 0;
  integer empty_beats = 0;
  integer full_cycles = 0;
  integer stall_cycles = 0;
  integer longest_gap = 0;
  integer resets_done = 0;

  task automatic fail(input string message);
    errors = errors + 1;
    $display("ERROR %0t: %s", $time, message);
    if (errors >= 10)
      $fatal(1, "FAIL tb_demap_deint: too many errors");
  endtask

  // INGRESS MODEL
  // Units are offered as the demappers would, one beat a demap cycle, and a
  // beat is held back while a unit of it would lack a free slot.
  logic [11:0] partial[UNITS];
  integer fill = 0;                     // units in the open codeword
  integer written = 0;                  // codewords closed since the reset
  integer read_total = 0;               // codewords the read pointer has passed
  reg [2:0] pointer_seen = 3'd0;
  integer send_percent = 90;
  reg first_after_reset = 1'b0;
  reg in_reset = 1'b1;
  reg demap_rst_seen = 1'b0;            // demap_rst at the previous edge
  reg demap_reset_done = 1'b0;

  function automatic [7:0] random_keep();
    integer pick;
    pick = random32() % 20;
    if (pick < 8)
      random_keep = 8'hff;
    else if (pick < 13)
      random_keep = 8'(random32());
    else if (pick < 15)
      random_keep = 8'h00;
    else if (pick < 17)
      random_keep = 8'hff >> (random32() % 8);
    else
      random_keep = 8'd1 << (random32() % 8);
  endfunction

  always begin
    integer kept;
    integer highest;
    integer u;
    reg start;
    reg [7:0] keep;
    @(posedge demap_clk);
    #1;

    if (demap_reset_done && $isunknown(read_pointer))
      fail("unknown read pointer after reset");
    if (demap_rst)
      demap_reset_done = 1'b1;

    // read pointer, unwrapped
    read_total = read_total + 32'(3'(read_pointer - pointer_seen));
    pointer_seen = read_pointer;

    if (demap_rst) begin
      if (!in_reset) begin
        epoch = epoch + 1;
        if (fill != 0)
          partials_dropped = partials_dropped + 1;
      end
      in_reset = 1'b1;
      in_valid = 1'b0;
      in_start = 1'b0;
      fill = 0;
      written = 0;
      read_total = 0;
      pointer_seen = 3'd0;
      if (demap_rst_seen && read_pointer != 3'd0)
        fail("read pointer not cleared in reset");
    end else begin
      if (in_reset)
        first_after_reset = 1'b1;
      in_reset = 1'b0;

      start = (random32() % 150 == 0) || first_after_reset;
      keep = random_keep();
      if (first_after_reset && keep == 8'd0)
        keep = 8'h01;
      kept = $countones(keep);
      highest = written + ((start ? 0 : fill) + kept - 1) / UNITS;
      if (phase == PHASE_DRAIN)
        in_valid = 1'b0;
      else if (kept != 0 && highest >= read_total + SLOTS) begin
        in_valid = 1'b0;
        full_cycles = full_cycles + 1;
      end else if (first_after_reset || (random32() % 100) < send_percent) begin
        in_valid = 1'b1;
        in_start = start;
        in_keep = keep;
        for (u = 0; u < 8; u = u + 1)
          in_units[12 * u +: 12] = 12'(random32());
        first_after_reset = 1'b0;

        // model of the fill
        if (start) begin
          starts_sent = starts_sent + 1;
          if (fill != 0)
            partials_dropped = partials_dropped + 1;
          fill = 0;
        end
        if (kept == 0)
          empty_beats = empty_beats + 1;
        if (fill + kept > UNITS)
          spanning_beats = spanning_beats + 1;
        for (u = 0; u < 8; u = u + 1) begin
          if (keep[u]) begin
            partial[fill] = in_units[12 * u +: 12];
            fill = fill + 1;
            if (fill == UNITS) begin
              for (integer n = 0; n < UNITS; n = n + 1)
                unit_queue.push_back(partial[n]);
              epoch_queue.push_back(epoch);
              fill = 0;
              written = written + 1;
              codewords_written = codewords_written + 1;
            end
          end
        end
      end else begin
        in_valid = 1'b0;
      end
    end
    demap_rst_seen = demap_rst;
    if (!in_valid) begin
      in_start = 1'bx;
      in_keep = 8'bx;
      in_units = 96'bx;
    end
  end

  // DECODER MODEL
  integer ready_percent = 100;
  integer burst = 0;
  reg dec_in_reset = 1'b1;
  reg hold_stall = 1'b0;

  always begin
    @(posedge dec_clk);
    #1;
    if (dec_rst) begin
      dec_in_reset = 1'b1;
      llr_ready = (random32() % 2) == 1;
    end else if (dec_in_reset) begin
      // ready from the first cycle after the reset
      dec_in_reset = 1'b0;
      llr_ready = 1'b1;
      burst = SETTLE;
    end else if (hold_stall) begin
      llr_ready = 1'b0;
    end else if (burst > 0) begin
      burst = burst - 1;
    end else if ((random32() % 100) >= ready_percent) begin
      llr_ready = ~llr_ready;
      burst = (phase == PHASE_CHOPPY) ? random32() % 4 : random32() % 24;
    end else begin
      llr_ready = 1'b1;
    end
  end

  // CHECKER
  logic [11:0] current[UNITS];
  integer beat = 0;                     // next beat of the open codeword
  reg open = 1'b0;                      // a codeword is partly delivered
  reg last_was_reset = 1'b0;
  reg dec_reset_seen = 1'b0;
  reg held = 1'b0;
  reg [97:0] held_beat;
  reg moved = 1'b0;                     // the previous edge took a beat that was not a codeword's last
  integer ready_high_run = 0;           // edges in a row with llr_ready high
  integer gap = 0;

  function automatic [95:0] expected_beat(input integer b);
    integer i;
    integer m;
    integer r;
    integer c;
    for (i = 0; i < 8; i = i + 1) begin
      m = 8 * b + i;
      r = m / 16;
      c = m % 16;
      expected_beat[12 * i +: 12] = current[21 * c + r];
    end
  endfunction

  // Codewords written before the last demap reset never leave the banks.
  task automatic drop_old_codewords();
    while (epoch_queue.size() != 0 && epoch_queue[0] < epoch) begin
      void'(epoch_queue.pop_front());
      for (integer n = 0; n < UNITS; n = n + 1)
        void'(unit_queue.pop_front());
      codewords_dropped = codewords_dropped + 1;
    end
  endtask

  always @(posedge dec_clk) begin
    // no unknown control output once a reset has been seen
    if (dec_reset_seen && $isunknown({llr_valid, llr_first, llr_last}))
      fail("unknown llr_valid, llr_first or llr_last after reset");
    if (dec_rst)
      dec_reset_seen = 1'b1;

    // reset clears the output within one edge
    if (last_was_reset && llr_valid !== 1'b0)
      fail("llr_valid high after an edge in reset");

    // a held beat stays
    if (held && !last_was_reset) begin
      if (llr_valid !== 1'b1 || {llr_last, llr_first, llr_data} !== held_beat)
        fail("beat changed while llr_ready was low");
    end

    // no missing beat once llr_ready has settled high
    if (moved && !last_was_reset && llr_ready && ready_high_run >= SETTLE && llr_valid !== 1'b1)
      fail($sformatf("gap inside codeword at beat %0d with llr_ready high for %0d cycles", beat, ready_high_run));

    if (open && llr_valid !== 1'b1) begin
      gap = gap + 1;
      if (gap > longest_gap)
        longest_gap = gap;
    end else begin
      gap = 0;
    end

    moved = 1'b0;
    if (llr_valid === 1'b1 && llr_ready) begin
      if ($isunknown({llr_first, llr_last, llr_data}))
        fail("unknown bits on a taken beat");
      if (!open) begin
        drop_old_codewords();
        if (epoch_queue.size() == 0) begin
          fail("beat with no whole codeword written");
        end else begin
          void'(epoch_queue.pop_front());
          for (integer n = 0; n < UNITS; n = n + 1)
            current[n] = unit_queue.pop_front();
          open = 1'b1;
          beat = 0;
        end
      end
      if (open) begin
        if (llr_first !== (beat == 0) || llr_last !== (beat == BEATS - 1))
          fail($sformatf("first %b last %b on beat %0d", llr_first, llr_last, beat));
        if (llr_data !== expected_beat(beat))
          fail($sformatf("beat %0d of codeword %0d: got %h expected %h", beat, codewords_delivered, llr_data, expected_beat(beat)));
        beats_delivered = beats_delivered + 1;
        beat = beat + 1;
        moved = beat != BEATS;
        if (beat == BEATS) begin
          open = 1'b0;
          codewords_delivered = codewords_delivered + 1;
        end
      end
    end

    held = llr_valid === 1'b1 && !llr_ready;
    held_beat = {llr_last, llr_first, llr_data};
    if (llr_ready)
      ready_high_run = ready_high_run + 1;
    else
      ready_high_run = 0;
    if (llr_valid === 1'b1 && !llr_ready)
      stall_cycles = stall_cycles + 1;

    // a reset cuts the open codeword and drops everything written before it
    if (dec_rst) begin
      if (open)
        codewords_cut = codewords_cut + 1;
      open = 1'b0;
      beat = 0;
      moved = 1'b0;
      held = 1'b0;
      drop_old_codewords();
    end
    last_was_reset = dec_rst;
  end

  // SEQUENCE
  task automatic wait_codewords(input integer count);
    integer target;
    integer limit;
    target = codewords_delivered + count;
    limit = 0;
    while (codewords_delivered < target) begin
      @(posedge dec_clk);
      limit = limit + 1;
      if (limit > 200 * BEATS * count)
        $fatal(1, "FAIL tb_demap_deint: no progress in phase %0d", phase);
    end
  endtask

  task automatic pulse_reset(input reg demap_pin);
    integer width;
    // in the middle of a delivered codeword, with a partial one being written
    while (!(open && beat >= 8 && beat <= 30 && fill != 0))
      @(posedge dec_clk);
    #(random32() % demap_period);
    width = 5000 + random32() % 4000;
    if (demap_pin)
      demap_rst_n = 1'b0;
    else
      dec_rst_n = 1'b0;
    #(width);
    demap_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    resets_done = resets_done + 1;
  endtask

  initial begin
    #(6000);
    demap_rst_n = 1'b1;
    dec_rst_n = 1'b1;

    phase = PHASE_NORMAL;
    ready_percent = 90;
    wait_codewords(codewords_a_phase);

    // long decoder stall fills every slot
    phase = PHASE_STALL;
    send_percent = 100;
    hold_stall = 1'b1;
    repeat (30 * BEATS) @(posedge dec_clk);
    hold_stall = 1'b0;
    wait_codewords(codewords_a_phase);

    phase = PHASE_NORMAL;
    send_percent = 90;
    pulse_reset(1'b1);
    wait_codewords(codewords_a_phase);
    pulse_reset(1'b0);
    wait_codewords(codewords_a_phase);

    phase = PHASE_CHOPPY;
    ready_percent = 50;
    wait_codewords(codewords_a_phase);

    phase = PHASE_STREAM;
    ready_percent = 100;
    send_percent = 100;
    wait_codewords(codewords_a_phase);

    // everything written is delivered
    phase = PHASE_DRAIN;
    repeat (400) @(posedge dec_clk);
    if (epoch_queue.size() != 0 || open)
      fail($sformatf("%0d whole codewords never delivered", epoch_queue.size()));
    if (codewords_delivered + codewords_cut + codewords_dropped != codewords_written)
      fail($sformatf("%0d codewords written, %0d delivered, %0d cut and %0d dropped by resets",
                     codewords_written, codewords_delivered, codewords_cut, codewords_dropped));
    if (read_total != written)
      fail($sformatf("read pointer at %0d after %0d codewords", read_total, written));

    // the run reached every case it is meant to
    if (full_cycles == 0)
      fail("the slots never filled");
    if (starts_sent < 2 || partials_dropped == 0 || spanning_beats == 0 || empty_beats == 0)
      fail("a start, a dropped partial, a beat across codewords or an empty beat never happened");
    if (codewords_cut == 0 || resets_done != 2)
      fail("no codeword was cut by a reset");

    $display("demap %0d ps, decoder %0d ps: %0d codewords written, %0d delivered, %0d cut, %0d dropped whole, %0d beats",
             demap_period, dec_period, codewords_written, codewords_delivered, codewords_cut, codewords_dropped, beats_delivered);
    $display("%0d starts, %0d partials dropped, %0d beats across codewords, %0d empty beats, %0d demap cycles with the slots full, %0d stalled beats, longest gap %0d",
             starts_sent, partials_dropped, spanning_beats, empty_beats, full_cycles, stall_cycles, longest_gap);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_deint: %0d errors", errors);
    $display("PASS tb_demap_deint");
    $finish;
  end

endmodule
