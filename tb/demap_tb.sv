`timescale 1ns/1ps

module demap_tb;

  // LIMITS
  localparam int STIM_DEPTH = 8192;
  localparam int EXPECTED_DEPTH = 8192;
  localparam int MAX_CODEWORDS = EXPECTED_DEPTH / 42;
  localparam int MAX_MESSAGES = 20;
  localparam int RETURN_CYCLES = 16;    // demap cycles from llr_last to a free slot, with margin

  // STIMULUS OPERATIONS
  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_RESET = 4'd2;
  localparam logic [3:0] OP_DRAIN = 4'd3;
  localparam logic [3:0] OP_END = 4'd14;
  localparam logic [3:0] OP_HEADER = 4'd15;

  // PORTS
  logic demap_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic demap_rst_n = 1'b0;
  logic dec_rst_n = 1'b0;
  logic tone_valid = 1'b0;
  logic tone_ready;
  logic [1:0] tone_kind = 2'd0;
  logic tone_last = 1'b0;
  logic [79:0] tone_data = 80'd0;
  logic llr_valid;
  logic llr_ready = 1'b0;
  logic llr_first;
  logic llr_last;
  logic [95:0] llr_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  demap dut (
    .demap_clk   (demap_clk),
    .dec_clk     (dec_clk),
    .demap_rst_n (demap_rst_n),
    .dec_rst_n   (dec_rst_n),
    .tone_valid  (tone_valid),
    .tone_ready  (tone_ready),
    .tone_kind   (tone_kind),
    .tone_last   (tone_last),
    .tone_data   (tone_data),
    .llr_valid   (llr_valid),
    .llr_ready   (llr_ready),
    .llr_first   (llr_first),
    .llr_last    (llr_last),
    .llr_data    (llr_data),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // RUN SETTINGS
  string test_name;
  int seed;
  real period_ns;

  logic [111:0] stim [0:STIM_DEPTH-1];
  logic [95:0] expected [0:EXPECTED_DEPTH-1];
  logic [31:0] sign_bits [0:EXPECTED_DEPTH-1];   // mask of LLRs in 31:16, the bits they carry in 15:0
  real delivered_time [0:MAX_CODEWORDS-1];

  int total_codewords;
  int ready_mode;
  int gap_mode;
  bit expect_backpressure;
  bit print_figure;
  bit check_signs;
  int stall_at [2];
  int stall_cycles;
  real watchdog_ns = 0.0;

  // SHARED STATE
  int errors = 0;
  bit judge_demap = 1'b0;
  bit judge_dec = 1'b0;
  bit in_reset;
  int resets_done = 0;
  int cuts = 0;

  int expected_codeword = 0;            // next codeword to arrive, counted over all segments
  int segment_start = 0;
  int segment_end = 0;
  int beat_index = 0;
  int beats_checked = 0;
  int codewords_checked = 0;
  int signs_checked = 0;
  bit flush_pending = 1'b0;
  int flush_end;

  int last_claimed = 0;
  int returned = 0;
  int backpressure_cycles = 0;
  int data_tones = 0;
  real first_data_time = -1.0;
  real last_data_time = 0.0;

  assign in_reset = !demap_rst_n || !dec_rst_n;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("%0.3f ns ERROR %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // CLOCKS
  // The halves are rounded to whole picoseconds separately, so the period keeps its own rounding.
  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8889;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(high_ns) demap_clk = 1'b0;
      #(period_ns - high_ns) demap_clk = 1'b1;
    end
  end

  initial begin
    #0.37;
    forever #0.5 dec_clk = ~dec_clk;
  end

  // RESET TIMING CHECKS
  int demap_edges_in_reset = 0;
  int demap_edges_out = 0;
  int dec_edges_in_reset = 0;
  bit ready_seen = 1'b0;

  always @(posedge demap_clk) begin
    if (in_reset) begin
      demap_edges_in_reset++;
      demap_edges_out = 0;
    end else begin
      demap_edges_in_reset = 0;
      demap_edges_out++;
    end
  end

  always @(posedge dec_clk) begin
    if (in_reset)
      dec_edges_in_reset++;
    else
      dec_edges_in_reset = 0;
  end

  always @(negedge demap_clk) begin
    if (in_reset && demap_edges_in_reset >= 3) begin
      judge_demap = 1'b1;
      ready_seen = 1'b0;
      if (tone_ready !== 1'b0)
        fail("tone_ready not low three cycles into a reset");
    end
    if (judge_demap && !in_reset) begin
      if ($isunknown(tone_ready))
        fail("tone_ready unknown");
      if (tone_ready === 1'b1)
        ready_seen = 1'b1;
      if (demap_edges_out == 4 && !ready_seen)
        fail("tone_ready not high four cycles after a reset");
    end
  end

  // SLOT CHECK
  // While tone_ready is low every slot must be held by a codeword that has not left, or left
  // less than RETURN_CYCLES ago, since the pointer still has to cross back.
  always @(negedge demap_clk) begin
    while (returned < expected_codeword
           && delivered_time[returned] + RETURN_CYCLES * period_ns <= $realtime)
      returned++;
    if (judge_demap && !in_reset && demap_edges_out > 4 && tone_ready === 1'b0) begin
      backpressure_cycles++;
      if (last_claimed - (returned - segment_start) < 4)
        fail($sformatf("tone_ready low with %0d slots held", last_claimed - (returned - segment_start)));
    end
  end

  // LLR SIDE
  int unsigned ready_state;
  int stall_left = 0;
  bit long_stall_done [2] = '{1'b0, 1'b0};
  bit previous_valid = 1'b0;
  bit previous_ready = 1'b0;
  bit previous_first;
  bit previous_last;
  logic [95:0] previous_data;
  int unsigned ready_streak = 0;        // cycles in a row with llr_ready high
  int unsigned gap_run = 0;             // empty cycles in a row inside a codeword

  function automatic bit decide_ready();
    int unsigned draw;
    int delivered;
    delivered = expected_codeword - segment_start;
    if (ready_mode == 0)
      return 1'b1;
    if (ready_mode == 2) begin
      if (!long_stall_done[0] && stall_at[0] != 0 && delivered >= stall_at[0] && beat_index == 20) begin
        long_stall_done[0] = 1'b1;
        stall_left = stall_cycles + int'(next_random(ready_state) % 300);
      end
      if (!long_stall_done[1] && stall_at[1] != 0 && delivered >= stall_at[1] && beat_index == 0) begin
        long_stall_done[1] = 1'b1;
        stall_left = stall_cycles + int'(next_random(ready_state) % 300);
      end
    end
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    draw = next_random(ready_state);
    if (draw % 5 == 0) begin
      stall_left = int'((draw >> 8) % 7);
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic take_beat();
    int line;
    if (expected_codeword >= segment_end) begin
      fail($sformatf("beat beyond the %0d expected codewords", segment_end));
      return;
    end
    line = expected_codeword * 42 + beat_index;
    if (llr_data !== expected[line])
      fail($sformatf("codeword %0d beat %0d: llr_data %h, expected %h",
                     expected_codeword, beat_index, llr_data, expected[line]));
    if (llr_first !== (beat_index == 0))
      fail($sformatf("codeword %0d beat %0d: llr_first %b", expected_codeword, beat_index, llr_first));
    if (llr_last !== (beat_index == 41))
      fail($sformatf("codeword %0d beat %0d: llr_last %b", expected_codeword, beat_index, llr_last));
    // Each marked LLR gives back by its sign the bit the stimulus mapped: a positive LLR favours a one.
    if (check_signs) begin
      for (int j = 0; j < 16; j++) begin
        if (sign_bits[line][16 + j]) begin
          logic signed [5:0] llr;
          llr = llr_data[6 * j +: 6];
          signs_checked++;
          if (llr == 0 || (llr > 0) !== sign_bits[line][j])
            fail($sformatf("codeword %0d beat %0d: LLR %0d is %0d, the bit sent is %0d",
                           expected_codeword, beat_index, j, llr, sign_bits[line][j]));
        end
      end
    end
    beats_checked++;
    if (beat_index == 41) begin
      delivered_time[expected_codeword] = $realtime;
      expected_codeword++;
      codewords_checked++;
      beat_index = 0;
    end else begin
      beat_index++;
    end
  endtask

  always @(negedge dec_clk) begin
    bit ready;

    if (in_reset && dec_edges_in_reset >= 3) begin
      judge_dec = 1'b1;
      if (llr_valid !== 1'b0)
        fail("llr_valid not low three cycles into a reset");
    end

    // a codeword cut by a reset is dropped, and the next segment begins
    if (flush_pending && !in_reset) begin
      if (beat_index != 0)
        cuts++;
      beat_index = 0;
      expected_codeword = segment_end;
      segment_start = segment_end;
      segment_end = flush_end;
      returned = segment_start;
      flush_pending = 1'b0;
    end

    if (judge_dec) begin
      if ($isunknown(llr_valid))
        fail("llr_valid unknown");

      // held beat
      if (previous_valid && !previous_ready && !in_reset) begin
        if (llr_valid !== 1'b1)
          fail("llr_valid fell while llr_ready was low");
        else if (llr_data !== previous_data || llr_first !== previous_first || llr_last !== previous_last)
          fail("llr beat changed while llr_ready was low");
      end

      // gaps inside a codeword only in the six cycles after llr_ready rises, three at most
      if (in_reset || llr_valid === 1'b1 || beat_index == 0)
        gap_run = 0;
      else
        gap_run++;
      if (beat_index > 0 && llr_valid !== 1'b1 && !in_reset && (ready_streak >= 6 || gap_run > 3))
        fail($sformatf("gap at beat %0d of codeword %0d, llr_ready high for %0d cycles", beat_index, expected_codeword, ready_streak));

      ready = decide_ready();
      llr_ready = ready;
      if (llr_valid === 1'b1 && ready) begin
        take_beat();
      end

      if (ready)
        ready_streak++;
      else
        ready_streak = 0;
      previous_valid = llr_valid === 1'b1;
      previous_ready = ready;
      previous_first = llr_first;
      previous_last = llr_last;
      previous_data = llr_data;
    end else begin
      llr_ready = decide_ready();
    end
  end

  // TONE SIDE
  int unsigned gap_state;
  int program_counter;
  int reset_line = 0;
  int reset_minimum = 0;

  // A reset is meant to cut second-half beats in the demap pipeline, so the
  // driver tracks where in its symbol each data beat falls.
  bit sent_cb2 = 1'b0;
  int symbol_beat = 0;
  int since_second_half = 1000;         // demap cycles since a second-half beat was taken
  int resets_in_flight = 0;

  always @(negedge demap_clk)
    if (since_second_half < 1000)
      since_second_half++;

  function automatic logic [3:0] op_of(int line);
    return stim[line][111:108];
  endfunction

  function automatic void arm_reset(int from);
    reset_line = 0;
    for (int line = from; line < STIM_DEPTH; line++) begin
      if (op_of(line) == OP_END)
        break;
      if (op_of(line) == OP_RESET) begin
        reset_line = line;
        reset_minimum = int'(stim[line][31:16]);
        break;
      end
    end
  endfunction

  function automatic bit reset_due();
    return reset_line != 0 && expected_codeword >= reset_minimum && beat_index >= 4 && beat_index <= 30;
  endfunction

  // while beats flow, wait until second-half beats are in the pipeline
  function automatic bit reset_due_in_flight();
    return reset_due() && since_second_half <= 6;
  endfunction

  task automatic pulse_reset(int line);
    real pulse_ns;
    pulse_ns = real'(stim[line][15:0]) / 1000.0;
    tone_valid = 1'b0;
    if (since_second_half <= 6)
      resets_in_flight++;

    // The first reset meets a stalled decoder, so that only the reset can clear llr_valid.
    if (resets_done == 0)
      stall_left = 8;

    if (stim[line][84])
      dec_rst_n = 1'b0;
    else
      demap_rst_n = 1'b0;
    resets_done++;
    #(pulse_ns);
    demap_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    flush_end = int'(stim[line][47:32]);
    flush_pending = 1'b1;
    last_claimed = 0;
  endtask

  task automatic send_beat(int line, output bit interrupted);
    interrupted = 1'b0;
    while (gap_mode != 0 && int'(next_random(gap_state) % 16) < gap_mode) begin
      tone_valid = 1'b0;
      @(negedge demap_clk);
    end
    if (reset_due_in_flight()) begin
      interrupted = 1'b1;
      return;
    end
    tone_valid = 1'b1;
    tone_kind = stim[line][83:82];
    tone_last = stim[line][81];
    tone_data = stim[line][79:0];
    while (tone_ready !== 1'b1)
      @(negedge demap_clk);

    // accepted at the coming edge
    if (stim[line][83:82] == 2'd2) begin
      sent_cb2 = stim[line][0];
      symbol_beat = 0;
    end else if (stim[line][83:82] == 2'd0) begin
      if (symbol_beat >= (sent_cb2 ? 91 : 42))
        since_second_half = 0;
      symbol_beat = stim[line][81] ? 0 : symbol_beat + 1;
    end
    last_claimed = int'(stim[line][95:84]);
    if (stim[line][98:96] != 0) begin
      if (first_data_time < 0.0)
        first_data_time = $realtime + period_ns / 2.0;
      last_data_time = $realtime + period_ns / 2.0;
      data_tones += int'(stim[line][98:96]);
    end
    @(negedge demap_clk);
    tone_valid = 1'b0;
  endtask

  initial begin : driver
    logic [79:0] header;
    string stim_file;
    string expected_file;
    string bits_file;
    bit interrupted;
    real rate;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    ready_state = 32'h9E3779B9 ^ (seed * 32'h01000193 + 1);
    gap_state = 32'h7F4A7C15 ^ (seed * 32'h85EBCA6B + 3);

    for (int line = 0; line < STIM_DEPTH; line++)
      stim[line] = '0;
    stim_file = $sformatf("tests/cases/%s.stim.hex", test_name);
    expected_file = $sformatf("tests/cases/%s.exp.hex", test_name);
    $readmemh(stim_file, stim);
    $readmemh(expected_file, expected);
    if (op_of(0) !== OP_HEADER) begin
      $error("BENCH FAIL: no stimulus in %s", stim_file);
      $finish;
    end

    header = stim[0][79:0];
    total_codewords = int'(header[15:0]);
    segment_end = int'(header[31:16]);
    ready_mode = int'(header[35:32]);
    gap_mode = int'(header[39:36]);
    expect_backpressure = header[41];
    print_figure = header[42];
    check_signs = header[43];
    stall_at[0] = int'(header[55:48]);
    stall_at[1] = int'(header[63:56]);
    watchdog_ns = real'(header[79:64]) * 100.0;
    stall_cycles = int'(stim[0][107:84]);
    if (check_signs) begin
      for (int line = 0; line < EXPECTED_DEPTH; line++)
        sign_bits[line] = '0;
      bits_file = $sformatf("tests/cases/%s.bits.hex", test_name);
      $readmemh(bits_file, sign_bits);
    end
    $display("test %s seed %0d: %0d codewords expected, demap_clk %0.4f ns", test_name, seed,
             total_codewords, period_ns);

    // power-on reset of both pins
    repeat (24) @(negedge demap_clk);
    demap_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    @(negedge demap_clk);

    program_counter = 1;
    arm_reset(program_counter);
    forever begin
      logic [3:0] op;
      op = op_of(program_counter);
      if (op == OP_END)
        break;
      case (op)
        OP_BEAT: begin
          send_beat(program_counter, interrupted);
          program_counter = interrupted ? reset_line : program_counter + 1;
        end
        OP_IDLE: begin
          repeat (int'(stim[program_counter][107:84])) begin
            if (reset_due())
              break;
            @(negedge demap_clk);
          end
          program_counter = reset_due() ? reset_line : program_counter + 1;
        end
        OP_DRAIN: begin
          while (expected_codeword < int'(stim[program_counter][107:84]) && !reset_due())
            @(negedge demap_clk);
          program_counter = reset_due() ? reset_line : program_counter + 1;
        end
        OP_RESET: begin
          while (!reset_due())
            @(negedge demap_clk);
          pulse_reset(program_counter);
          @(negedge demap_clk);
          program_counter++;
          arm_reset(program_counter);
        end
        default: begin
          fail($sformatf("unknown operation %h at line %0d", op, program_counter));
          program_counter++;
        end
      endcase
    end

    // drain, then stay quiet
    tone_valid = 1'b0;
    while (expected_codeword < total_codewords || flush_pending)
      @(negedge dec_clk);
    repeat (300) @(negedge dec_clk);

    $display("checked %0d codewords, %0d beats; %0d resets (%0d with second-half beats in flight), %0d codewords cut; tone_ready low %0d cycles",
             codewords_checked, beats_checked, resets_done, resets_in_flight, cuts, backpressure_cycles);
    if (print_figure) begin
      rate = real'(data_tones) * 1000.0 / (last_data_time - first_data_time + period_ns);
      $display("FIGURE tone_rate_mtps %0d", int'(rate));
    end
    if (beats_checked == 0 || expected_codeword != total_codewords)
      fail("not every expected codeword was checked");
    if (check_signs) begin
      $display("checked the signs of %0d LLRs against the bits sent", signs_checked);
      if (signs_checked == 0)
        fail("no LLR sign was checked");
    end
    if (cuts != resets_done)
      fail($sformatf("%0d resets cut %0d codewords", resets_done, cuts));
    if (resets_in_flight != resets_done)
      fail($sformatf("%0d of %0d resets came with no second-half beat in flight", resets_done - resets_in_flight, resets_done));
    if (expect_backpressure && backpressure_cycles == 0)
      fail("tone_ready never fell");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $error("BENCH FAIL: watchdog at %0.1f ns, %0d codewords checked", $realtime, codewords_checked);
    $finish;
  end

endmodule
