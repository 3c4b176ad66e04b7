// Simulation model of the 256x32 single-port memory macro.
module fakeram7_256x32 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [31:0] wd_in,
  output reg [31:0] rd_out
);

  reg [31:0] memory [0:255];

  integer index;

  // Unknown controls make the read data unknown, and spoil every word that the
  // macro could have written: one word, or all of them if the address is unknown.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      rd_out <= memory[addr_in];
      if (we_in)
        memory[addr_in] <= wd_in;
    end else begin
      rd_out <= {32{1'bx}};
      if (ce_in !== 1'b0 && we_in !== 1'b0) begin
        if (^addr_in === 1'bx) begin
          for (index = 0; index < 256; index = index + 1)
            memory[index] <= {32{1'bx}};
        end else begin
          memory[addr_in] <= {32{1'bx}};
        end
      end
    end
  end

  // GATED CLOCK CHECK
  // With +macro_clock_check, a clock edge while ce_in is low ends the run, since the pin's clock
  // gate must open only for an access. The check needs no arming. A working gate's latch follows
  // the same enable while the clock is low, so it passes an edge only with ce_in high, from any
  // start and in resets, and an unknown enable before the first reset decides nothing.
  bit clock_check_on;

  initial clock_check_on = $test$plusargs("macro_clock_check");

  always @(posedge clk)
    if (clock_check_on && ce_in === 1'b0) begin
      $error("BENCH FAIL: %m clock edge with ce_in low");
      $finish;
    end

endmodule
