`timescale 1ns/1ps

module xcheck_tb;

  localparam real DEMAP_HALF_NS = 0.444;
  localparam real DEC_HALF_NS = 0.5;
  localparam real RESET_START_NS = 2.0;
  localparam real RESET_PULSE_NS = 5.0;     // the shortest pulse the block must take
  localparam int IDLE_CYCLES = 300;
  localparam int TAIL_CYCLES = 400;
  localparam int GROUPS = 84;               // CB1 beats a symbol
  localparam int CHANNEL_BEATS = 2 * GROUPS + 1;
  localparam int PACKET_BEATS = 1 + CHANNEL_BEATS + GROUPS;
  localparam int CODEWORD_BEATS = 42;
  localparam int MAX_MESSAGES = 8;

  logic demap_clk = 1'b0;
  logic dec_clk = 1'b0;
  logic demap_rst_n = 1'bx;
  logic dec_rst_n = 1'bx;
  logic tone_valid = 1'bx;
  wire tone_ready;
  logic [1:0] tone_kind = 2'bx;
  logic tone_last = 1'bx;
  logic [79:0] tone_data = 80'bx;
  wire llr_valid;
  logic llr_ready = 1'bx;
  wire llr_first;
  wire llr_last;
  wire [95:0] llr_data;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'bx;
  wire [7:0] scan_out;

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

  // CLOCKS
  initial forever #(DEMAP_HALF_NS) demap_clk = ~demap_clk;

  initial begin
    #0.37;
    forever #(DEC_HALF_NS) dec_clk = ~dec_clk;
  end

  // RESET
  // Every input and register starts unknown; both resets then fall together for the shortest pulse.
  bit judging = 1'b0;

  initial begin
    #(RESET_START_NS);
    demap_rst_n = 1'b0;
    dec_rst_n = 1'b0;
    #(RESET_PULSE_NS);
    demap_rst_n = 1'b1;
    dec_rst_n = 1'b1;
    judging = 1'b1;
  end

  int errors = 0;
  int unknown_cycles = 0;

  // CONTROL OUTPUTS
  localparam int CONTROLS = 12;
  localparam string CONTROL_NAMES [CONTROLS] = '{"tone_ready", "scan_out[0]", "scan_out[1]", "scan_out[2]",
    "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]", "llr_valid", "llr_first", "llr_last", "scan_out[7]"};
  int unknown_count [CONTROLS];
  real unknown_last [CONTROLS];

  function automatic void count_unknowns(logic [CONTROLS-1:0] values, int first, int last);
    for (int index = first; index <= last; index++)
      if ($isunknown(values[index])) begin
        unknown_count[index]++;
        unknown_last[index] = $realtime;
      end
  endfunction
  int demap_checks = 0;
  int dec_checks = 0;

  function automatic void report(string message);
    errors++;
    if (errors <= MAX_MESSAGES)
      $display("xcheck: %0.3f ns %s", $realtime, message);
  endfunction

  function automatic int unsigned next_random(ref int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // TONE BUS
  // One QPSK packet at CB1 with one codeword: configuration, channel and one data symbol.
  int demap_cycle = 0;
  int beat = 0;
  bit ready_before = 1'b0;
  int unsigned tone_state = 32'h1234_5678;

  function automatic logic [79:0] packet_data(int index);
    logic [79:0] data = '0;
    if (index == 0) begin
      data[0] = 1'b0;                 // CB1
      data[1] = 1'b1;                 // QPSK with tone pairing
      data[9:2] = 8'd96;
      data[15:10] = 6'd1;
      return data;
    end
    for (int lane = 0; lane < 4; lane++)
      data[20 * lane +: 20] = next_random(tone_state);
    if (index >= 1 && index <= CHANNEL_BEATS && index % 2 == 0)
      for (int lane = 0; lane < 4; lane++)
        data[20 * lane +: 12] = 12'd1024 + data[20 * lane +: 10];
    return data;
  endfunction

  always @(negedge demap_clk) begin
    if (judging) begin
      demap_cycle++;
      count_unknowns({scan_out[7], llr_last, llr_first, llr_valid, scan_out[6:0], tone_ready}, 0, 7);
      // scan_out shows the last flop of its chain, data that no reset clears, so it is
      // counted below but judged only in the shift simulation.
      if ($isunknown(tone_ready)) begin
        unknown_cycles++;
        report($sformatf("tone_ready is %b", tone_ready));
      end
      demap_checks++;

      if (tone_valid === 1'b1 && ready_before)
        beat++;
      if (demap_cycle > IDLE_CYCLES && beat < PACKET_BEATS) begin
        tone_valid = 1'b1;
        tone_data = packet_data(beat);
        tone_kind = beat == 0 ? 2'd2 : beat <= CHANNEL_BEATS ? 2'd1 : 2'd0;
        tone_last = beat == 0 || beat == CHANNEL_BEATS || beat == PACKET_BEATS - 1;
      end else begin
        tone_valid = 1'b0;
        tone_kind = 2'bx;
        tone_last = 1'bx;
        tone_data = 80'bx;
      end
      ready_before = tone_ready === 1'b1;
    end
  end

  // LLR BUS
  // The decoder is ready three cycles in four, so beats are held as well as taken. A beat shown
  // while the clock is low is taken at the next edge if llr_ready is then high.
  int dec_cycle = 0;
  int taken = 0;
  int firsts = 0;
  int lasts = 0;
  int unsigned ready_state = 32'h9e37_79b9;

  always @(negedge dec_clk) begin
    if (judging) begin
      dec_cycle++;
      count_unknowns({scan_out[7], llr_last, llr_first, llr_valid, scan_out[6:0], tone_ready}, 8, 11);
      if ($isunknown({llr_valid, llr_first, llr_last})) begin
        unknown_cycles++;
        report($sformatf("llr_valid, llr_first, llr_last are %b%b%b", llr_valid, llr_first, llr_last));
      end
      dec_checks++;

      llr_ready = next_random(ready_state) % 4 != 0;
      if (llr_valid === 1'b1 && llr_ready === 1'b1) begin
        if (llr_first !== (taken == 0))
          report($sformatf("llr_first %b on beat %0d", llr_first, taken));
        if (llr_last !== (taken == CODEWORD_BEATS - 1))
          report($sformatf("llr_last %b on beat %0d", llr_last, taken));
        firsts += llr_first === 1'b1;
        lasts += llr_last === 1'b1;
        taken++;
      end
    end
  end

  // END
  initial begin
    wait (judging);
    wait (beat == PACKET_BEATS);
    repeat (TAIL_CYCLES) @(negedge demap_clk);
    if (taken != CODEWORD_BEATS || firsts != 1 || lasts != 1)
      report($sformatf("%0d LLR beats taken with %0d first and %0d last, expected one codeword of %0d",
                       taken, firsts, lasts, CODEWORD_BEATS));
    $display("xcheck: %0d demap and %0d decoder cycles checked, %0d beats in, %0d out, %0d errors",
             demap_checks, dec_checks, beat, taken, errors);
    for (int index = 0; index < CONTROLS; index++)
      if (unknown_count[index] > 0)
        $display("xcheck: %s unknown in %0d cycles, last at %0.3f ns", CONTROL_NAMES[index], unknown_count[index],
                 unknown_last[index]);
    $display("xcheck: unknown_cycles %0d", unknown_cycles);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $error("XCHECK FAIL");
    $finish;
  end

  initial begin
    #(20000.0);
    $error("XCHECK FAIL: time-out with %0d of %0d beats taken", beat, PACKET_BEATS);
    $finish;
  end

endmodule
