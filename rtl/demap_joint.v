// Joint two-tone demapper of one lane: max-log LLRs of a tone pair, scaled to six bits.
// The 1.25 GHz speed grade (DEMAP_SPEED_1250) splits E9: the rounded products are registered at
// E9 and saturated at E10.
module demap_joint (
  input         clk,
  input         rst,
  input         scan_en,
  input         in_valid,
  input         in_qpsk,    // 1 QPSK with static tone pairing, 0 spread QPSK
  input  [7:0]  in_scale,
  input  [21:0] in_z1,      // tone k, {zQ, zI}
  input  [9:0]  in_g1,
  input  [21:0] in_z2,      // tone k + P
  input  [9:0]  in_g2,
  output        out_valid,
  output [23:0] out_units
);

  // VALID CHAIN
  reg valid_e7;
  reg valid_e8;
  reg valid_e9;

  always @(posedge clk) begin
    if (rst) begin
      valid_e7 <= 1'b0;
      valid_e8 <= 1'b0;
      valid_e9 <= 1'b0;
    end else begin
      valid_e7 <= in_valid;
      valid_e8 <= valid_e7;
      valid_e9 <= valid_e8;
    end
  end

`ifdef DEMAP_SPEED_1250
  reg valid_e10;

  always @(posedge clk) begin
    if (rst)
      valid_e10 <= 1'b0;
    else
      valid_e10 <= valid_e9;
  end

  assign out_valid = valid_e10;
`else
  assign out_valid = valid_e9;
`endif

  // STAGE CLOCKS
  wire clk_e7;
  wire clk_e8;
  wire clk_e9;

  demap_clock_gate u_gate_e7 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (clk_e7)
  );

  demap_clock_gate u_gate_e8 (
    .clk        (clk),
    .enable     (valid_e7),
    .test_enable(scan_en),
    .gclk       (clk_e8)
  );

  demap_clock_gate u_gate_e9 (
    .clk        (clk),
    .enable     (valid_e8),
    .test_enable(scan_en),
    .gclk       (clk_e9)
  );

`ifdef DEMAP_SPEED_1250
  wire clk_e10;

  demap_clock_gate u_gate_e10 (
    .clk        (clk),
    .enable     (valid_e9),
    .test_enable(scan_en),
    .gclk       (clk_e10)
  );
`endif

  // E7 METRICS
  // M = g1 s1^2 + g2 s2^2 - 8 (z1 s1 + z2 s2) with s1 = x0 + 2 x1, s2 = -2 x0 + x1, the
  // standard's pairing matrix; x0 is the axis's first bit (b0 or b2), x1 its second (b1 or b3).
  // Each metric is one sum of shifted terms, so it builds as a single carry-save tree.
  // Suffixes give the signs of x0 and x1 (m for -1, p for +1).
  //   M(-1,-1) = 9 g1 + g2 + 24 z1 - 8 z2     M(+1,+1) = 9 g1 + g2 - 24 z1 + 8 z2
  //   M(-1,+1) = g1 + 9 g2 - 8 z1 - 24 z2     M(+1,-1) = g1 + 9 g2 + 8 z1 + 24 z2
  wire signed [10:0] z1_i = in_z1[10:0];
  wire signed [10:0] z1_q = in_z1[21:11];
  wire signed [10:0] z2_i = in_z2[10:0];
  wire signed [10:0] z2_q = in_z2[21:11];

  wire signed [16:0] g1_x1 = {7'd0, in_g1};
  wire signed [16:0] g1_x8 = {4'd0, in_g1, 3'd0};
  wire signed [16:0] g2_x1 = {7'd0, in_g2};
  wire signed [16:0] g2_x8 = {4'd0, in_g2, 3'd0};

  wire signed [16:0] z1_i_x8 = {{3{z1_i[10]}}, z1_i, 3'd0};
  wire signed [16:0] z1_i_x16 = {{2{z1_i[10]}}, z1_i, 4'd0};
  wire signed [16:0] z2_i_x8 = {{3{z2_i[10]}}, z2_i, 3'd0};
  wire signed [16:0] z2_i_x16 = {{2{z2_i[10]}}, z2_i, 4'd0};
  wire signed [16:0] z1_q_x8 = {{3{z1_q[10]}}, z1_q, 3'd0};
  wire signed [16:0] z1_q_x16 = {{2{z1_q[10]}}, z1_q, 4'd0};
  wire signed [16:0] z2_q_x8 = {{3{z2_q[10]}}, z2_q, 3'd0};
  wire signed [16:0] z2_q_x16 = {{2{z2_q[10]}}, z2_q, 4'd0};

  wire signed [16:0] metric_mm_i = g1_x8 + g1_x1 + g2_x1 + z1_i_x16 + z1_i_x8 - z2_i_x8;
  wire signed [16:0] metric_pp_i = g1_x8 + g1_x1 + g2_x1 - z1_i_x16 - z1_i_x8 + z2_i_x8;
  wire signed [16:0] metric_mp_i = g1_x1 + g2_x8 + g2_x1 - z1_i_x8 - z2_i_x16 - z2_i_x8;
  wire signed [16:0] metric_pm_i = g1_x1 + g2_x8 + g2_x1 + z1_i_x8 + z2_i_x16 + z2_i_x8;
  wire signed [16:0] metric_mm_q = g1_x8 + g1_x1 + g2_x1 + z1_q_x16 + z1_q_x8 - z2_q_x8;
  wire signed [16:0] metric_pp_q = g1_x8 + g1_x1 + g2_x1 - z1_q_x16 - z1_q_x8 + z2_q_x8;
  wire signed [16:0] metric_mp_q = g1_x1 + g2_x8 + g2_x1 - z1_q_x8 - z2_q_x16 - z2_q_x8;
  wire signed [16:0] metric_pm_q = g1_x1 + g2_x8 + g2_x1 + z1_q_x8 + z2_q_x16 + z2_q_x8;

  // Spread QPSK combines the pair by maximum ratio on each axis.
  wire signed [11:0] spread_i = z1_i + z2_i;
  wire signed [11:0] spread_q = z1_q - z2_q;

  reg signed [16:0] metric_mm_i_e7;
  reg signed [16:0] metric_pp_i_e7;
  reg signed [16:0] metric_mp_i_e7;
  reg signed [16:0] metric_pm_i_e7;
  reg signed [16:0] metric_mm_q_e7;
  reg signed [16:0] metric_pp_q_e7;
  reg signed [16:0] metric_mp_q_e7;
  reg signed [16:0] metric_pm_q_e7;
  reg signed [11:0] spread_i_e7;
  reg signed [11:0] spread_q_e7;
  reg               qpsk_e7;
  reg        [7:0]  scale_e7;

  always @(posedge clk_e7) begin
    metric_mm_i_e7 <= metric_mm_i;
    metric_pp_i_e7 <= metric_pp_i;
    metric_mp_i_e7 <= metric_mp_i;
    metric_pm_i_e7 <= metric_pm_i;
    metric_mm_q_e7 <= metric_mm_q;
    metric_pp_q_e7 <= metric_pp_q;
    metric_mp_q_e7 <= metric_mp_q;
    metric_pm_q_e7 <= metric_pm_q;
    spread_i_e7 <= spread_i;
    spread_q_e7 <= spread_q;
    qpsk_e7 <= in_qpsk;
    scale_e7 <= in_scale;
  end

  // E8 MINIMA AND LLRS
  // Minima over the hypotheses with the bit at zero (x = -1) and at one (x = +1).
  wire signed [16:0] min_zero_b0_i = (metric_mp_i_e7 < metric_mm_i_e7) ? metric_mp_i_e7 : metric_mm_i_e7;
  wire signed [16:0] min_one_b0_i = (metric_pp_i_e7 < metric_pm_i_e7) ? metric_pp_i_e7 : metric_pm_i_e7;
  wire signed [16:0] min_zero_b1_i = (metric_pm_i_e7 < metric_mm_i_e7) ? metric_pm_i_e7 : metric_mm_i_e7;
  wire signed [16:0] min_one_b1_i = (metric_pp_i_e7 < metric_mp_i_e7) ? metric_pp_i_e7 : metric_mp_i_e7;
  wire signed [16:0] min_zero_b0_q = (metric_mp_q_e7 < metric_mm_q_e7) ? metric_mp_q_e7 : metric_mm_q_e7;
  wire signed [16:0] min_one_b0_q = (metric_pp_q_e7 < metric_pm_q_e7) ? metric_pp_q_e7 : metric_pm_q_e7;
  wire signed [16:0] min_zero_b1_q = (metric_pm_q_e7 < metric_mm_q_e7) ? metric_pm_q_e7 : metric_mm_q_e7;
  wire signed [16:0] min_one_b1_q = (metric_pp_q_e7 < metric_mp_q_e7) ? metric_pp_q_e7 : metric_mp_q_e7;

  wire signed [17:0] llr_b0 = min_zero_b0_i - min_one_b0_i;
  wire signed [17:0] llr_b1 = min_zero_b1_i - min_one_b1_i;
  wire signed [17:0] llr_b2 = min_zero_b0_q - min_one_b0_q;
  wire signed [17:0] llr_b3 = min_zero_b1_q - min_one_b1_q;

  wire signed [17:0] llr_spread_i = {{2{spread_i_e7[11]}}, spread_i_e7, 4'b0000};
  wire signed [17:0] llr_spread_q = {{2{spread_q_e7[11]}}, spread_q_e7, 4'b0000};

  reg signed [17:0] llr_0_e8;
  reg signed [17:0] llr_1_e8;
  reg signed [17:0] llr_2_e8;
  reg signed [17:0] llr_3_e8;
  reg        [7:0]  scale_e8;

  // Spread QPSK leaves the Q-axis LLRs at zero, which scale to zero.
  always @(posedge clk_e8) begin
    llr_0_e8 <= qpsk_e7 ? llr_b0 : llr_spread_i;
    llr_1_e8 <= qpsk_e7 ? llr_b1 : llr_spread_q;
    llr_2_e8 <= qpsk_e7 ? llr_b2 : 18'sd0;
    llr_3_e8 <= qpsk_e7 ? llr_b3 : 18'sd0;
    scale_e8 <= scale_e7;
  end

  // E9 SCALING AND SATURATION
  wire signed [8:0] scale_signed = {1'b0, scale_e8};

  wire signed [25:0] scaled_0 = llr_0_e8 * scale_signed + 26'sd16384;
  wire signed [25:0] scaled_1 = llr_1_e8 * scale_signed + 26'sd16384;
  wire signed [25:0] scaled_2 = llr_2_e8 * scale_signed + 26'sd16384;
  wire signed [25:0] scaled_3 = llr_3_e8 * scale_signed + 26'sd16384;

  wire signed [10:0] shifted_0 = scaled_0[25:15];
  wire signed [10:0] shifted_1 = scaled_1[25:15];
  wire signed [10:0] shifted_2 = scaled_2[25:15];
  wire signed [10:0] shifted_3 = scaled_3[25:15];

`ifdef DEMAP_SPEED_1250
  // E9 ends at the rounded products; the saturation below is E10.
  reg signed [10:0] shifted_0_e9;
  reg signed [10:0] shifted_1_e9;
  reg signed [10:0] shifted_2_e9;
  reg signed [10:0] shifted_3_e9;

  always @(posedge clk_e9) begin
    shifted_0_e9 <= shifted_0;
    shifted_1_e9 <= shifted_1;
    shifted_2_e9 <= shifted_2;
    shifted_3_e9 <= shifted_3;
  end

  // E10 SATURATION
  // Limits of -31 and 31 (6'd33 is -31).
  wire [5:0] unit_0 = (shifted_0_e9 > 11'sd31) ? 6'd31 : (shifted_0_e9 < -11'sd31) ? 6'd33 : shifted_0_e9[5:0];
  wire [5:0] unit_1 = (shifted_1_e9 > 11'sd31) ? 6'd31 : (shifted_1_e9 < -11'sd31) ? 6'd33 : shifted_1_e9[5:0];
  wire [5:0] unit_2 = (shifted_2_e9 > 11'sd31) ? 6'd31 : (shifted_2_e9 < -11'sd31) ? 6'd33 : shifted_2_e9[5:0];
  wire [5:0] unit_3 = (shifted_3_e9 > 11'sd31) ? 6'd31 : (shifted_3_e9 < -11'sd31) ? 6'd33 : shifted_3_e9[5:0];

  reg [23:0] units_e10;

  always @(posedge clk_e10) begin
    units_e10 <= {unit_3, unit_2, unit_1, unit_0};
  end

  assign out_units = units_e10;
`else
  // Limits of -31 and 31 (6'd33 is -31).
  wire [5:0] unit_0 = (shifted_0 > 11'sd31) ? 6'd31 : (shifted_0 < -11'sd31) ? 6'd33 : shifted_0[5:0];
  wire [5:0] unit_1 = (shifted_1 > 11'sd31) ? 6'd31 : (shifted_1 < -11'sd31) ? 6'd33 : shifted_1[5:0];
  wire [5:0] unit_2 = (shifted_2 > 11'sd31) ? 6'd31 : (shifted_2 < -11'sd31) ? 6'd33 : shifted_2[5:0];
  wire [5:0] unit_3 = (shifted_3 > 11'sd31) ? 6'd31 : (shifted_3 < -11'sd31) ? 6'd33 : shifted_3[5:0];

  reg [23:0] units_e9;

  always @(posedge clk_e9) begin
    units_e9 <= {unit_3, unit_2, unit_1, unit_0};
  end

  assign out_units = units_e9;
`endif

endmodule
