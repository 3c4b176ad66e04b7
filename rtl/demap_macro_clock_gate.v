// Clock gate of one macro clock pin, open in the cycles that carry an access to the pin's port and
// in scan shift. The gate drives the macro's clock pin (about 25 fF) alone, so it is the kit's
// strongest gate: the block's ICGx1 would give about 200 ps of transition there.
module demap_macro_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gclk
);

  ICGx8DC_ASAP7_75t_R u_cell (
    .CLK (clk),
    .ENA (enable),
    .SE  (test_enable),
    .GCLK(gclk)
  );

endmodule
