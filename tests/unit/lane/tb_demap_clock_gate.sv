// Self-checking bench of the clock gate: one pulse for each enabled edge, none in between.
`timescale 1ns/1ps
module tb_demap_clock_gate;

  localparam integer CYCLES = 4000;

  reg  clk = 1'b0;
  reg  enable = 1'b0;
  reg  test_enable = 1'b0;
  wire gclk;

  demap_clock_gate dut (
    .clk        (clk),
    .enable     (enable),
    .test_enable(test_enable),
    .gclk       (gclk)
  );

  always #0.444 clk = ~clk;

  integer pulses = 0;
  integer expected_pulses = 0;
  integer errors = 0;
  integer wrong_expected = 0;
  integer seed = 1;
  integer n;

  always @(posedge gclk) begin
    pulses = pulses + 1;
  end

  // The latch closes at the rising edge, so the enable seen then decides the pulse.
  reg pulse_due = 1'b0;

  always @(posedge clk) begin
    pulse_due = (enable === 1'b1 || test_enable === 1'b1);
    if (pulse_due)
      expected_pulses = expected_pulses + 1;
  end

  task automatic check_gate(input logic want, input string phase);
    if (gclk !== want) begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR %0t: gated clock %b %s, expected %b", $time, gclk, phase, want);
    end
  endtask

  initial begin
    if ($test$plusargs("wrong_expected"))
      wrong_expected = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (n = 0; n < CYCLES; n = n + 1) begin
      // An enable change in the high phase must not reach the gated clock.
      @(posedge clk);
      #0.1;
      check_gate(pulse_due ^ wrong_expected[0], "early in the high phase");
      if ($urandom % 2 == 0)
        enable = ~enable;
      #0.25;
      check_gate(pulse_due, "late in the high phase");
      @(negedge clk);
      #0.1;
      check_gate(1'b0, "in the low phase");
      if (pulses != expected_pulses) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t: %0d gated pulses, expected %0d", $time, pulses, expected_pulses);
      end
      enable = ($urandom % 3 != 0);
      test_enable = ($urandom % 5 == 0);
    end
    if (pulses == 0 || pulses == CYCLES) begin
      errors = errors + 1;
      $display("ERROR: %0d pulses in %0d cycles, so the gate was never used both ways", pulses, CYCLES);
    end
    $display("checked %0d cycles, %0d gated pulses", CYCLES, pulses);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_clock_gate: %0d errors", errors);
    $display("PASS tb_demap_clock_gate");
    $finish;
  end

endmodule
