// Self-checking bench of the 128x64 memory wrapper and its macro model.
`timescale 1ns/1ps
module tb_demap_sram_128x64;

  localparam integer ADDRESS_BITS = 7;
  localparam integer DATA_BITS = 64;
  localparam integer WORDS = 128;
  localparam integer CYCLES = 20000;

  reg                     clk = 1'b0;
  reg                     ce = 1'b0;
  reg                     we = 1'b0;
  reg  [ADDRESS_BITS-1:0] addr = '0;
  reg  [DATA_BITS-1:0]    wdata = '0;
  wire [DATA_BITS-1:0]    rdata;

  demap_sram_128x64 dut (
    .clk  (clk),
    .ce   (ce),
    .we   (we),
    .addr (addr),
    .wdata(wdata),
    .rdata(rdata)
  );

  always #0.444 clk = ~clk;

  // MODEL
  // A four-state run also checks that a cycle without ce leaves the read data unknown,
  // which a two-state build of the bench cannot show.
`ifdef VERILATOR
  localparam logic FOUR_STATE = 1'b0;
`else
  localparam logic FOUR_STATE = 1'b1;
`endif

  reg [DATA_BITS-1:0] model [0:WORDS-1];
  reg                 written [0:WORDS-1];
  reg [DATA_BITS-1:0] expected = '0;
  reg                 expected_known = 1'b0;
  reg                 expected_unknown = 1'b0;
  integer             errors = 0;
  integer             checked = 0;
  integer             old_data_reads = 0;
  integer             wrong_expected = 0;
  integer             seed = 1;
  integer             n;

  initial begin
    for (n = 0; n < WORDS; n = n + 1)
      written[n] = 1'b0;
  end

  always @(posedge clk) begin
    expected_known = ce && written[addr];
    expected_unknown = !ce;
    expected = model[addr] ^ DATA_BITS'(wrong_expected);
    if (ce && we) begin
      if (written[addr])
        old_data_reads = old_data_reads + 1;
      model[addr] = wdata;
      written[addr] = 1'b1;
    end
  end

  always @(negedge clk) begin
    if (expected_known) begin
      checked = checked + 1;
      if (rdata !== expected) begin
        errors = errors + 1;
        if (errors < 20)
          $display("ERROR %0t: read %h, expected %h", $time, rdata, expected);
      end
    end
    if (FOUR_STATE && expected_unknown && !$isunknown(rdata)) begin
      errors = errors + 1;
      if (errors < 20)
        $display("ERROR %0t: read data %h known after a cycle without ce", $time, rdata);
    end
  end

  // STIMULUS
  initial begin
    if ($test$plusargs("wrong_expected"))
      wrong_expected = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    @(negedge clk);
    for (n = 0; n < CYCLES; n = n + 1) begin
      ce = ($urandom % 4 != 0);
      we = ($urandom % 2 == 0);
      // A narrow address range makes writes over written words, which read the old word.
      addr = (n < CYCLES / 2) ? ADDRESS_BITS'($urandom % 8) : ADDRESS_BITS'($urandom);
      wdata = DATA_BITS'({$urandom, $urandom});
      @(negedge clk);
    end
    ce = 1'b0;
    @(negedge clk);
    if (checked == 0 || old_data_reads == 0) begin
      errors = errors + 1;
      $display("ERROR: %0d reads checked, %0d writes over written words", checked, old_data_reads);
    end
    $display("checked %0d reads, %0d writes over written words", checked, old_data_reads);
    if (errors != 0)
      $fatal(1, "FAIL tb_demap_sram_128x64: %0d errors", errors);
    $display("PASS tb_demap_sram_128x64");
    $finish;
  end

endmodule
