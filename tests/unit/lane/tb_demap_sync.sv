// Self-checking bench of the two-flop synchronizer and its clear.
`timescale 1ns/1ps
module tb_demap_sync;

  localparam integer CYCLES = 4000;

  reg  clk = 1'b0;
  reg  clear = 1'b1;
  reg  d = 1'b0;
  wire q;

  demap_sync dut (
    .clk  (clk),
    .clear(clear),
    .d    (d),
    .q    (q)
  );

  always #0.444 clk = ~clk;

  reg     first_model = 1'b0;
  reg     second_model = 1'b0;
  integer errors = 0;
  integer wrong_expected = 0;
  integer seed = 1;
  integer cleared_ones = 0;
  integer n;

  always @(posedge clk) begin
    if (clear && first_model)
      cleared_ones = cleared_ones + 1;
    first_model <= clear ? 1'b0 : d;
    second_model <= clear ? 1'b0 : first_model;
  end

  always @(negedge clk) begin
    if (q !== (second_model ^ wrong_expected[0])) begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR %0t: q %b, expected %b", $time, q, second_model ^ wrong_expected[0]);
    end
  end

  initial begin
    if ($test$plusargs("wrong_expected"))
      wrong_expected = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    repeat (2) @(negedge clk);
    clear = 1'b0;

    // A one-cycle clear with ones in both stages empties both.
    d = 1'b1;
    repeat (3) @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat (3) @(negedge clk);

    for (n = 0; n < CYCLES; n = n + 1) begin
      d = $urandom;
      clear = ($urandom % 16 == 0);
      @(negedge clk);
    end
    clear = 1'b0;
    repeat (3) @(negedge clk);

    if (cleared_ones == 0) begin
      errors = errors + 1;
      $display("ERROR: no clear met a one in the first stage");
    end
    $display("checked %0d cycles, %0d clears over a one", CYCLES, cleared_ones);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_sync: %0d errors", errors);
    $display("PASS tb_demap_sync");
    $finish;
  end

endmodule
