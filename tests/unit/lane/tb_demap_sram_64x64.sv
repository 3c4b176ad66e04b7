// Self-checking bench of the two-clock 64x64 bank wrapper and its register file model.
`timescale 1ns/1ps
module tb_demap_sram_64x64;

  localparam integer WRITES = 20000;

  reg         wclk = 1'b0;
  reg         wen = 1'b0;
  reg  [5:0]  waddr = 6'd0;
  reg  [63:0] wdata = 64'd0;
  reg  [63:0] wmask = 64'd0;
  reg         rclk = 1'b0;
  reg         ren = 1'b0;
  reg  [5:0]  raddr = 6'd0;
  wire [63:0] rdata;

  demap_sram_64x64 dut (
    .wclk (wclk),
    .wen  (wen),
    .waddr(waddr),
    .wdata(wdata),
    .wmask(wmask),
    .rclk (rclk),
    .ren  (ren),
    .raddr(raddr),
    .rdata(rdata)
  );

  // Write side on the demap clock, read side on the decoder clock.
  always #0.444 wclk = ~wclk;
  always #0.5 rclk = ~rclk;

  // MODEL
  // A four-state run also checks that a cycle without ren leaves the read data unknown,
  // which a two-state build of the bench cannot show.
`ifdef VERILATOR
  localparam logic FOUR_STATE = 1'b0;
`else
  localparam logic FOUR_STATE = 1'b1;
`endif

  reg [63:0] model [0:63];
  reg [63:0] known [0:63];  // bits written at least once
  reg [63:0] expected = 64'd0;
  reg [63:0] expected_known = 64'd0;
  reg        expected_unknown = 1'b0;
  integer    errors = 0;
  integer    checked = 0;
  integer    partial_words = 0;
  integer    wrong_expected = 0;
  integer    seed = 1;
  integer    n;

  initial begin
    for (n = 0; n < 64; n = n + 1)
      known[n] = 64'd0;
  end

  // A write and a read at one instant read the old word, as in the model of the macro.
  always @(posedge wclk) begin
    if (wen) begin
      model[waddr] <= (model[waddr] & ~wmask) | (wdata & wmask);
      known[waddr] <= known[waddr] | wmask;
    end
  end

  always @(posedge rclk) begin
    expected_known = ren ? known[raddr] : 64'd0;
    expected_unknown = !ren;
    expected = model[raddr] ^ {63'd0, wrong_expected[0]};
    if (ren && known[raddr] != 64'd0 && known[raddr] != {64{1'b1}})
      partial_words = partial_words + 1;
  end

  always @(negedge rclk) begin
    if (expected_known != 64'd0) begin
      checked = checked + 1;
      if (((rdata ^ expected) & expected_known) !== 64'd0) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t: read %h, expected %h in bits %h", $time, rdata, expected, expected_known);
      end
    end
    if (FOUR_STATE && expected_unknown && !$isunknown(rdata)) begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR %0t: read data %h known after a cycle without ren", $time, rdata);
    end
  end

  // STIMULUS
  // Masks write one 12-bit field of five, as the deinterleaver does, or random bits.
  function automatic logic [63:0] field_mask(input integer field);
    return 64'hfff << (12 * field);
  endfunction

  reg write_done = 1'b0;

  // The write process draws from its own seed, one above the read process's.
  initial begin
    integer write_seed;
    write_seed = 1;
    void'($value$plusargs("seed=%d", write_seed));
    void'($urandom(write_seed + 1));
    @(negedge wclk);
    for (n = 0; n < WRITES; n = n + 1) begin
      wen = ($urandom % 3 != 0);
      waddr = $urandom;
      wdata = {$urandom, $urandom};
      wmask = ($urandom % 2 == 0) ? field_mask($urandom % 5) : {$urandom, $urandom};
      @(negedge wclk);
    end
    wen = 1'b0;
    write_done = 1'b1;
  end

  initial begin
    if ($test$plusargs("wrong_expected"))
      wrong_expected = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    @(negedge rclk);
    while (!write_done) begin
      ren = ($urandom % 4 != 0);
      raddr = $urandom;
      @(negedge rclk);
    end
    ren = 1'b0;
    repeat (2) @(negedge rclk);
    if (checked == 0 || partial_words == 0) begin
      errors = errors + 1;
      $display("ERROR: %0d reads checked, %0d of partly written words", checked, partial_words);
    end
    $display("checked %0d reads, %0d of partly written words", checked, partial_words);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_sram_64x64: %0d errors", errors);
    $display("PASS tb_demap_sram_64x64");
    $finish;
  end

endmodule
