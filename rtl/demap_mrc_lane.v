// Maximum-ratio products of one lane: weighted tone z and gain g of each tone.
module demap_mrc_lane (
  input         clk,
  input         rst,
  input         scan_en,
  input         in_valid,
  input  [19:0] in_tone,     // {rQ, rI}
  input  [31:0] in_channel,  // {w, hQ, hI}
  output        out_valid,
  output [21:0] out_z,       // {zQ, zI}
  output [9:0]  out_g
);

  // VALID CHAIN
  reg valid_e1;
  reg valid_e2;
  reg valid_e3;
  reg valid_e4;
  reg valid_e5;

  always @(posedge clk) begin
    if (rst) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
    end else begin
      valid_e1 <= in_valid;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
    end
  end

  assign out_valid = valid_e5;

  // STAGE CLOCKS
  wire clk_e1;
  wire clk_e2;
  wire clk_e3;
  wire clk_e4;
  wire clk_e5;

  demap_clock_gate u_gate_e1 (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gclk       (clk_e1)
  );

  demap_clock_gate u_gate_e2 (
    .clk        (clk),
    .enable     (valid_e1),
    .test_enable(scan_en),
    .gclk       (clk_e2)
  );

  demap_clock_gate u_gate_e3 (
    .clk        (clk),
    .enable     (valid_e2),
    .test_enable(scan_en),
    .gclk       (clk_e3)
  );

  demap_clock_gate u_gate_e4 (
    .clk        (clk),
    .enable     (valid_e3),
    .test_enable(scan_en),
    .gclk       (clk_e4)
  );

  demap_clock_gate u_gate_e5 (
    .clk        (clk),
    .enable     (valid_e4),
    .test_enable(scan_en),
    .gclk       (clk_e5)
  );

  // E1 LANE REGISTER
  reg signed [9:0] tone_i_e1;
  reg signed [9:0] tone_q_e1;
  reg signed [9:0] gain_i_e1;
  reg signed [9:0] gain_q_e1;
  reg        [11:0] weight_e1;

  always @(posedge clk_e1) begin
    tone_i_e1 <= in_tone[9:0];
    tone_q_e1 <= in_tone[19:10];
    gain_i_e1 <= in_channel[9:0];
    gain_q_e1 <= in_channel[19:10];
    weight_e1 <= in_channel[31:20];
  end

  // E2 PRODUCTS
  wire signed [19:0] product_ii = gain_i_e1 * tone_i_e1;
  wire signed [19:0] product_qq = gain_q_e1 * tone_q_e1;
  wire signed [19:0] product_iq = gain_i_e1 * tone_q_e1;
  wire signed [19:0] product_qi = gain_q_e1 * tone_i_e1;
  wire signed [19:0] square_i = gain_i_e1 * gain_i_e1;
  wire signed [19:0] square_q = gain_q_e1 * gain_q_e1;

  reg signed [19:0] product_ii_e2;
  reg signed [19:0] product_qq_e2;
  reg signed [19:0] product_iq_e2;
  reg signed [19:0] product_qi_e2;
  reg        [18:0] square_i_e2;   // at most 2^18
  reg        [18:0] square_q_e2;
  reg        [11:0] weight_e2;

  always @(posedge clk_e2) begin
    product_ii_e2 <= product_ii;
    product_qq_e2 <= product_qq;
    product_iq_e2 <= product_iq;
    product_qi_e2 <= product_qi;
    square_i_e2 <= square_i[18:0];
    square_q_e2 <= square_q[18:0];
    weight_e2 <= weight_e1;
  end

  // E3 SUMS AND ROUNDING
  wire signed [20:0] sum_i = product_ii_e2 + product_qq_e2 + 21'sd128;
  wire signed [20:0] sum_q = product_iq_e2 - product_qi_e2 + 21'sd128;
  wire        [19:0] sum_m = square_i_e2 + square_q_e2 + 20'd128;

  reg signed [12:0] round_i_e3;
  reg signed [12:0] round_q_e3;
  reg        [11:0] round_m_e3;
  reg        [11:0] weight_e3;

  always @(posedge clk_e3) begin
    round_i_e3 <= sum_i[20:8];
    round_q_e3 <= sum_q[20:8];
    round_m_e3 <= sum_m[19:8];
    weight_e3 <= weight_e2;
  end

  // E4 WEIGHTING
  wire signed [12:0] weight_signed = {1'b0, weight_e3};
  wire signed [24:0] weighted_i = round_i_e3 * weight_signed;
  wire signed [24:0] weighted_q = round_q_e3 * weight_signed;
  wire        [23:0] weighted_m = round_m_e3 * weight_e3;

  reg signed [24:0] weighted_i_e4;
  reg signed [24:0] weighted_q_e4;
  reg        [23:0] weighted_m_e4;

  always @(posedge clk_e4) begin
    weighted_i_e4 <= weighted_i;
    weighted_q_e4 <= weighted_q;
    weighted_m_e4 <= weighted_m;
  end

  // E5 ROUNDING AND SATURATION
  wire signed [24:0] rounded_i = weighted_i_e4 + 25'sd1024;
  wire signed [24:0] rounded_q = weighted_q_e4 + 25'sd1024;
  wire        [23:0] rounded_m = weighted_m_e4 + 24'd1024;

  wire signed [13:0] shifted_i = rounded_i[24:11];
  wire signed [13:0] shifted_q = rounded_q[24:11];
  wire        [12:0] shifted_m = rounded_m[23:11];

  // Symmetric limits, so -1024 also saturates to -1023.
  wire [10:0] saturated_i = (shifted_i > 14'sd1023) ? 11'h3ff :
                            (shifted_i < -14'sd1023) ? 11'h401 :
                            shifted_i[10:0];
  wire [10:0] saturated_q = (shifted_q > 14'sd1023) ? 11'h3ff :
                            (shifted_q < -14'sd1023) ? 11'h401 :
                            shifted_q[10:0];
  wire [9:0] saturated_m = (shifted_m > 13'd1023) ? 10'h3ff : shifted_m[9:0];

  reg [10:0] z_i_e5;
  reg [10:0] z_q_e5;
  reg [9:0]  g_e5;

  always @(posedge clk_e5) begin
    z_i_e5 <= saturated_i;
    z_q_e5 <= saturated_q;
    g_e5 <= saturated_m;
  end

  assign out_z = {z_q_e5, z_i_e5};
  assign out_g = g_e5;

endmodule
