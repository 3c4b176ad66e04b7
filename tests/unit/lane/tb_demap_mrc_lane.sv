// Self-checking bench of the maximum-ratio lane against the word-width formulas.
`timescale 1ns/1ps
module tb_demap_mrc_lane;

  localparam integer LATENCY = 5;
  localparam integer RANDOM_BEATS = 20000;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         scan_en = 1'b0;
  reg         in_valid = 1'b0;
  reg  [19:0] in_tone = 20'd0;
  reg  [31:0] in_channel = 32'd0;
  wire        out_valid;
  wire [21:0] out_z;
  wire [9:0]  out_g;

  demap_mrc_lane dut (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_tone   (in_tone),
    .in_channel(in_channel),
    .out_valid (out_valid),
    .out_z     (out_z),
    .out_g     (out_g)
  );

  always #0.444 clk = ~clk;

  // REFERENCE
  function automatic longint round_shift(input longint value, input integer shift);
    longint offset;
    offset = longint'(1) << (shift - 1);
    return (value + offset) >>> shift;
  endfunction

  function automatic longint clip(input longint value, input longint low, input longint high);
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint field(input longint word, input integer lsb, input integer width);
    longint raw;
    raw = (word >> lsb) & ((longint'(1) << width) - 1);
    if (raw >= (longint'(1) << (width - 1)))
      raw = raw - (longint'(1) << width);
    return raw;
  endfunction

  // Returns {g, zQ, zI} as the lane should register them.
  function automatic logic [31:0] reference(input logic [19:0] tone, input logic [31:0] channel);
    longint r_i, r_q, h_i, h_q, w;
    longint p_i, p_q, m, pr_i, pr_q, mr, z_i, z_q, g;
    logic [10:0] z_i_bits, z_q_bits;
    logic [9:0] g_bits;
    r_i = field(tone, 0, 10);
    r_q = field(tone, 10, 10);
    h_i = field(channel, 0, 10);
    h_q = field(channel, 10, 10);
    w = (channel >> 20) & 12'hfff;
    p_i = h_i * r_i + h_q * r_q;
    p_q = h_i * r_q - h_q * r_i;
    m = h_i * h_i + h_q * h_q;
    pr_i = round_shift(p_i, 8);
    pr_q = round_shift(p_q, 8);
    mr = round_shift(m, 8);
    z_i = clip(round_shift(pr_i * w, 11), -1023, 1023);
    z_q = clip(round_shift(pr_q * w, 11), -1023, 1023);
    g = clip(round_shift(mr * w, 11), 0, 1023);
    z_i_bits = z_i[10:0];
    z_q_bits = z_q[10:0];
    g_bits = g[9:0];
    return {g_bits, z_q_bits, z_i_bits};
  endfunction

  // SCOREBOARD
  logic [31:0] expected_word [$];
  longint      expected_cycle [$];
  longint      cycle = 0;
  integer      errors = 0;
  integer      checked = 0;
  integer      wrong_expected = 0;
  integer      seed = 1;
  integer      saturated_z = 0;
  integer      saturated_g = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      expected_word.delete();
      expected_cycle.delete();
    end else begin
      if (in_valid) begin
        expected_word.push_back(reference(in_tone, in_channel) ^ {31'd0, wrong_expected[0]});
        expected_cycle.push_back(cycle + LATENCY);
      end
      if (out_valid) begin
        if (expected_word.size() == 0) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: output valid with nothing expected", cycle);
        end else begin
          logic [31:0] want;
          longint due;
          want = expected_word.pop_front();
          due = expected_cycle.pop_front();
          checked = checked + 1;
          if (want[10:0] == 11'h3ff || want[10:0] == 11'h401 || want[21:11] == 11'h3ff || want[21:11] == 11'h401)
            saturated_z = saturated_z + 1;
          if (want[31:22] == 10'h3ff)
            saturated_g = saturated_g + 1;
          if (due != cycle) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: output due at cycle %0d", cycle, due);
          end
          if ({out_g, out_z} !== want) begin
            errors = errors + 1;
            if (errors < 20)
              $display("ERROR cycle %0d: g %0d zQ %0d zI %0d, expected g %0d zQ %0d zI %0d", cycle,
                       out_g, $signed(out_z[21:11]), $signed(out_z[10:0]),
                       want[31:22], $signed(want[21:11]), $signed(want[10:0]));
          end
        end
      end else if (expected_cycle.size() != 0 && expected_cycle[0] <= cycle) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: output missing, due at cycle %0d", cycle, expected_cycle[0]);
        void'(expected_word.pop_front());
        void'(expected_cycle.pop_front());
      end
    end
  end

  // STIMULUS
  function automatic logic [9:0] corner_value(input integer pick);
    case (pick % 7)
      0: return 10'h200;  // -512
      1: return 10'h1ff;  // 511
      2: return 10'h000;
      3: return 10'h001;
      4: return 10'h3ff;  // -1
      5: return 10'h201;  // -511
      default: return 10'h100;
    endcase
  endfunction

  function automatic logic [11:0] corner_weight(input integer pick);
    case (pick % 5)
      0: return 12'd0;
      1: return 12'd4095;
      2: return 12'd2048;
      3: return 12'd1;
      default: return 12'd1024;
    endcase
  endfunction

  // Inputs change on the falling edge, away from every register's sampling edge.
  task automatic drive(input logic valid, input logic [19:0] tone, input logic [31:0] channel);
    @(negedge clk);
    in_valid = valid;
    in_tone = tone;
    in_channel = channel;
  endtask

  task automatic drive_idle();
    drive(1'b0, $urandom, $urandom);
  endtask

  integer a, b, c, d, e, n;

  initial begin
    if ($test$plusargs("wrong_expected"))
      wrong_expected = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Corners: every combination of the corner values on one axis pair, and the weights.
    for (a = 0; a < 7; a = a + 1)
      for (b = 0; b < 7; b = b + 1)
        for (c = 0; c < 7; c = c + 1)
          for (d = 0; d < 7; d = d + 1)
            for (e = 0; e < 5; e = e + 1)
              drive(1'b1, {corner_value(b), corner_value(a)}, {corner_weight(e), corner_value(d), corner_value(c)});

    // Equal rails: h = r = -512 on both axes gives the largest products.
    drive(1'b1, {10'h200, 10'h200}, {12'd4095, 10'h200, 10'h200});
    drive(1'b1, {10'h1ff, 10'h200}, {12'd4095, 10'h200, 10'h1ff});
    drive(1'b1, {10'h200, 10'h1ff}, {12'd0, 10'h200, 10'h200});

    // Random traffic with bubbles.
    for (n = 0; n < RANDOM_BEATS; n = n + 1) begin
      if ($urandom % 4 == 0)
        drive_idle();
      else
        drive(1'b1, $urandom, $urandom);
    end

    // Reset in mid-traffic drops the beats in flight; a beat in the first cycle after it is kept.
    drive(1'b1, $urandom, $urandom);
    drive(1'b1, $urandom, $urandom);
    drive(1'b1, $urandom, $urandom);
    rst = 1'b1;
    drive(1'b1, $urandom, $urandom);
    rst = 1'b0;
    drive(1'b1, {10'h200, 10'h1ff}, {12'd4095, 10'h1ff, 10'h200});
    drive_idle();

    repeat (LATENCY + 3) drive_idle();

    if (expected_word.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d outputs never came", expected_word.size());
    end
    if (saturated_z == 0 || saturated_g == 0) begin
      errors = errors + 1;
      $display("ERROR: saturation not reached (z %0d, g %0d)", saturated_z, saturated_g);
    end
    $display("checked %0d outputs, %0d with z saturated, %0d with g saturated", checked, saturated_z, saturated_g);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_mrc_lane: %0d errors", errors);
    $display("PASS tb_demap_mrc_lane");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL tb_demap_mrc_lane: time-out");
  end

endmodule
