// Self-checking bench of the joint demapper against the max-log and scaling formulas.
`timescale 1ns/1ps
module tb_demap_joint;

  localparam integer LATENCY = 3;
  localparam integer RANDOM_BEATS = 30000;

  reg         clk = 1'b0;
  reg         rst = 1'b1;
  reg         scan_en = 1'b0;
  reg         in_valid = 1'b0;
  reg         in_qpsk = 1'b0;
  reg  [7:0]  in_scale = 8'd0;
  reg  [21:0] in_z1 = 22'd0;
  reg  [9:0]  in_g1 = 10'd0;
  reg  [21:0] in_z2 = 22'd0;
  reg  [9:0]  in_g2 = 10'd0;
  wire        out_valid;
  wire [23:0] out_units;

  demap_joint dut (
    .clk      (clk),
    .rst      (rst),
    .scan_en  (scan_en),
    .in_valid (in_valid),
    .in_qpsk  (in_qpsk),
    .in_scale (in_scale),
    .in_z1    (in_z1),
    .in_g1    (in_g1),
    .in_z2    (in_z2),
    .in_g2    (in_g2),
    .out_valid(out_valid),
    .out_units(out_units)
  );

  always #0.444 clk = ~clk;

  // REFERENCE
  function automatic longint signed_field(input longint word, input integer lsb, input integer width);
    longint raw;
    raw = (word >> lsb) & ((longint'(1) << width) - 1);
    if (raw >= (longint'(1) << (width - 1)))
      raw = raw - (longint'(1) << width);
    return raw;
  endfunction

  // LLR of b0 (which = 0) or b1 (which = 1) of one axis, by the metric over all four hypotheses.
  function automatic longint axis_llr(input longint z1, input longint g1, input longint z2, input longint g2,
                                      input integer which);
    longint metric, best_zero, best_one;
    integer x0, x1, s1, s2, bit_value;
    best_zero = 64'sh3fffffffffffffff;
    best_one = 64'sh3fffffffffffffff;
    for (x0 = -1; x0 <= 1; x0 = x0 + 2) begin
      for (x1 = -1; x1 <= 1; x1 = x1 + 2) begin
        s1 = x0 + 2 * x1;
        s2 = -2 * x0 + x1;
        metric = g1 * s1 * s1 + g2 * s2 * s2 - 8 * (z1 * s1 + z2 * s2);
        if (metric < -65536 || metric > 65535)
          $fatal(1, "metric %0d outside 17 bits", metric);
        bit_value = (which == 0) ? (x0 + 1) / 2 : (x1 + 1) / 2;
        if (bit_value == 0 && metric < best_zero)
          best_zero = metric;
        if (bit_value == 1 && metric < best_one)
          best_one = metric;
      end
    end
    return best_zero - best_one;
  endfunction

  function automatic logic [5:0] scaled(input longint llr, input longint scale);
    longint value;
    value = (llr * scale + 16384) >>> 15;
    if (value > 31)
      value = 31;
    if (value < -31)
      value = -31;
    return value[5:0];
  endfunction

  // Pre-scaling LLRs {L3, L2, L1, L0}, 18 bits each, as the E8 register holds them.
  function automatic logic [71:0] reference_llrs(input logic qpsk, input logic [21:0] z1, input logic [9:0] g1,
                                                 input logic [21:0] z2, input logic [9:0] g2);
    longint z1_i, z1_q, z2_i, z2_q, llr [4];
    logic [71:0] packed_llrs;
    integer k;
    z1_i = signed_field(z1, 0, 11);
    z1_q = signed_field(z1, 11, 11);
    z2_i = signed_field(z2, 0, 11);
    z2_q = signed_field(z2, 11, 11);
    if (qpsk) begin
      llr[0] = axis_llr(z1_i, g1, z2_i, g2, 0);
      llr[1] = axis_llr(z1_i, g1, z2_i, g2, 1);
      llr[2] = axis_llr(z1_q, g1, z2_q, g2, 0);
      llr[3] = axis_llr(z1_q, g1, z2_q, g2, 1);
    end else begin
      llr[0] = 16 * (z1_i + z2_i);
      llr[1] = 16 * (z1_q - z2_q);
      llr[2] = 0;
      llr[3] = 0;
    end
    for (k = 0; k < 4; k = k + 1) begin
      if (llr[k] < -131072 || llr[k] > 131071)
        $fatal(1, "LLR %0d outside 18 bits", llr[k]);
      packed_llrs[18 * k +: 18] = llr[k][17:0];
    end
    return packed_llrs;
  endfunction

  function automatic logic [23:0] reference_units(input logic [71:0] llrs, input logic [7:0] scale);
    logic [23:0] units;
    logic signed [17:0] llr;
    integer k;
    for (k = 0; k < 4; k = k + 1) begin
      llr = llrs[18 * k +: 18];
      units[6 * k +: 6] = scaled(longint'(llr), scale);
    end
    return units;
  endfunction

  // The closed form for equal gains, from the linear combination.
  function automatic logic [71:0] equal_gain_llrs(input logic [21:0] z1, input logic [21:0] z2);
    longint z1_i, z1_q, z2_i, z2_q, llr [4];
    logic [71:0] packed_llrs;
    integer k;
    z1_i = signed_field(z1, 0, 11);
    z1_q = signed_field(z1, 11, 11);
    z2_i = signed_field(z2, 0, 11);
    z2_q = signed_field(z2, 11, 11);
    llr[0] = 16 * (z1_i - 2 * z2_i);
    llr[1] = 16 * (2 * z1_i + z2_i);
    llr[2] = 16 * (z1_q - 2 * z2_q);
    llr[3] = 16 * (2 * z1_q + z2_q);
    for (k = 0; k < 4; k = k + 1)
      packed_llrs[18 * k +: 18] = llr[k][17:0];
    return packed_llrs;
  endfunction

  // SCOREBOARD
  logic [71:0] expected_llrs [$];
  longint      llr_cycle [$];
  logic [23:0] expected_units [$];
  longint      expected_cycle [$];
  longint      cycle = 0;
  integer      errors = 0;
  integer      checked = 0;
  integer      checked_equal = 0;
  integer      saturated = 0;
  integer      wrong_expected = 0;
  integer      seed = 1;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst) begin
      expected_llrs.delete();
      llr_cycle.delete();
      expected_units.delete();
      expected_cycle.delete();
    end else begin
      if (in_valid) begin
        logic [71:0] llrs;
        llrs = reference_llrs(in_qpsk, in_z1, in_g1, in_z2, in_g2);
        if (in_qpsk && in_g1 == in_g2) begin
          checked_equal = checked_equal + 1;
          if (llrs !== equal_gain_llrs(in_z1, in_z2)) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: max-log LLRs differ from 16 (z1 - 2 z2), 16 (2 z1 + z2) at equal gains", cycle);
          end
        end
        expected_llrs.push_back(llrs);
        llr_cycle.push_back(cycle + LATENCY - 1);
        expected_units.push_back(reference_units(llrs, in_scale) ^ {23'd0, wrong_expected[0]});
        expected_cycle.push_back(cycle + LATENCY);
      end

      // LLRs before scaling, one edge ahead of the outputs.
      if (dut.valid_e8) begin
        if (expected_llrs.size() == 0) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: LLRs before scaling valid with nothing expected", cycle);
        end else begin
          logic [71:0] want;
          logic [71:0] seen;
          longint due;
          want = expected_llrs.pop_front();
          due = llr_cycle.pop_front();
          seen = {dut.llr_3_e8, dut.llr_2_e8, dut.llr_1_e8, dut.llr_0_e8};
          if (due != cycle || seen !== want) begin
            errors = errors + 1;
            if (errors < 20)
              $display("ERROR cycle %0d: LLRs before scaling %h, expected %h due at cycle %0d", cycle, seen, want, due);
          end
        end
      end

      if (out_valid) begin
        if (expected_units.size() == 0) begin
          errors = errors + 1;
          $display("ERROR cycle %0d: output valid with nothing expected", cycle);
        end else begin
          logic [23:0] want;
          longint due;
          want = expected_units.pop_front();
          due = expected_cycle.pop_front();
          checked = checked + 1;
          if (want[5:0] == 6'd31 || want[5:0] == 6'd33)
            saturated = saturated + 1;
          if (due != cycle) begin
            errors = errors + 1;
            $display("ERROR cycle %0d: output due at cycle %0d", cycle, due);
          end
          if (out_units !== want) begin
            errors = errors + 1;
            if (errors < 20)
              $display("ERROR cycle %0d: units %h, expected %h", cycle, out_units, want);
          end
        end
      end else if (expected_cycle.size() != 0 && expected_cycle[0] <= cycle) begin
        errors = errors + 1;
        $display("ERROR cycle %0d: output missing, due at cycle %0d", cycle, expected_cycle[0]);
        void'(expected_units.pop_front());
        void'(expected_cycle.pop_front());
      end
    end
  end

  // STIMULUS
  function automatic logic [10:0] corner_z(input integer pick);
    case (pick % 6)
      0: return 11'h3ff;  // 1023
      1: return 11'h401;  // -1023
      2: return 11'h400;  // -1024
      3: return 11'h000;
      4: return 11'h001;
      default: return 11'h7ff;  // -1
    endcase
  endfunction

  function automatic logic [9:0] corner_g(input integer pick);
    case (pick % 4)
      0: return 10'd0;
      1: return 10'd1023;
      2: return 10'd1;
      default: return 10'd512;
    endcase
  endfunction

  function automatic logic [7:0] corner_scale(input integer pick);
    case (pick % 4)
      0: return 8'd0;
      1: return 8'd255;
      2: return 8'd1;
      default: return 8'd128;
    endcase
  endfunction

  // Inputs change on the falling edge, away from every register's sampling edge.
  task automatic drive(input logic valid, input logic qpsk, input logic [7:0] scale,
                       input logic [21:0] z1, input logic [9:0] g1, input logic [21:0] z2, input logic [9:0] g2);
    @(negedge clk);
    in_valid = valid;
    in_qpsk = qpsk;
    in_scale = scale;
    in_z1 = z1;
    in_g1 = g1;
    in_z2 = z2;
    in_g2 = g2;
  endtask

  task automatic drive_random(input logic valid);
    logic [9:0] g1;
    logic [9:0] g2;
    g1 = $urandom;
    g2 = ($urandom % 4 == 0) ? g1 : 10'($urandom);
    drive(valid, 1'($urandom), 8'($urandom), 22'($urandom), g1, 22'($urandom), g2);
  endtask

  integer a, b, c, d, e, f, n;

  initial begin
    if ($test$plusargs("wrong_expected"))
      wrong_expected = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (3) @(negedge clk);
    rst = 1'b0;

    // Corners of z on both tones and axes, the gains and the scale, in both modulations.
    for (a = 0; a < 6; a = a + 1)
      for (b = 0; b < 6; b = b + 1)
        for (c = 0; c < 4; c = c + 1)
          for (d = 0; d < 4; d = d + 1)
            for (e = 0; e < 4; e = e + 1)
              for (f = 0; f < 2; f = f + 1)
                drive(1'b1, f[0], corner_scale(e), {corner_z(b), corner_z(a)}, corner_g(c),
                      {corner_z(a), corner_z(b)}, corner_g(d));

    // Random traffic with bubbles; a quarter of the pairs have equal gains.
    for (n = 0; n < RANDOM_BEATS; n = n + 1)
      drive_random($urandom % 4 != 0);

    // Reset in mid-traffic drops the pairs in flight; a pair in the first cycle after it is kept.
    drive_random(1'b1);
    drive_random(1'b1);
    drive_random(1'b1);
    rst = 1'b1;
    drive_random(1'b1);
    rst = 1'b0;
    drive_random(1'b1);

    repeat (LATENCY + 3) drive_random(1'b0);

    if (expected_units.size() != 0) begin
      errors = errors + 1;
      $display("ERROR: %0d outputs never came", expected_units.size());
    end
    if (saturated == 0 || checked_equal == 0) begin
      errors = errors + 1;
      $display("ERROR: corners not reached (saturated %0d, equal gains %0d)", saturated, checked_equal);
    end
    $display("checked %0d outputs, %0d at equal gains, %0d saturated", checked, checked_equal, saturated);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_joint: %0d errors", errors);
    $display("PASS tb_demap_joint");
    $finish;
  end

  initial begin
    #1000000;
    $fatal(1, "FAIL tb_demap_joint: time-out");
  end

endmodule
