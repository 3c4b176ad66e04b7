// Simulation model of the two-clock 64x64 register file with a bit write mask.
module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] memory [0:63];

  integer index;

  // WRITE PORT
  // An unknown enable makes the masked bits of the word unknown, and an unknown
  // address under an enable that may be high spoils the whole array.
  always @(posedge wclk) begin
    if (wen_in === 1'b1 && ^waddr_in !== 1'bx) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end else if (wen_in !== 1'b0) begin
      if (^waddr_in === 1'bx) begin
        for (index = 0; index < 64; index = index + 1)
          memory[index] <= {64{1'bx}};
      end else begin
        memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | ({64{1'bx}} & wmask_in);
      end
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= 64'bx;
  end

  // GATED CLOCK CHECK
  // With +macro_clock_check, a clock edge at a port whose enable is low ends the run, since each
  // port's clock gate must open only for an access to that port. The check needs no arming. A
  // working gate's latch follows the same enable while the clock is low, so it passes an edge only
  // with the enable high, from any start and in resets, and an unknown enable before the first
  // reset decides nothing.
  bit clock_check_on;

  initial clock_check_on = $test$plusargs("macro_clock_check");

  always @(posedge wclk)
    if (clock_check_on && wen_in === 1'b0) begin
      $error("BENCH FAIL: %m write clock edge with wen_in low");
      $finish;
    end

  always @(posedge rclk)
    if (clock_check_on && ren_in === 1'b0) begin
      $error("BENCH FAIL: %m read clock edge with ren_in low");
      $finish;
    end

endmodule
