// Checker of every gated macro clock pin, for simulation: at each rising edge of the port's own
// clock, the macro's clock pin rises once if the port has an access (its enable pin high) or scan
// shifts (test enable high), and not at all otherwise. Both halves are checked at the falling
// edge that follows, so that a gate that drops an access and a gate held open both fail the run.
// The access is read at the macro's own enable pin, not at its gate, so a gate whose enable is
// wrong is caught too. Synthesis reads no assertion, and the checker drives nothing.
module demap_macro_gate_check (
  input clk,
  input access,
  input test_enable,
  input macro_clk
);

  logic       open_at_edge;
  logic [1:0] macro_edges = 2'd0;
  logic [1:0] macro_edges_seen = 2'd0;

  always @(posedge clk)
    open_at_edge <= access | test_enable;

  always @(posedge macro_clk)
    macro_edges <= macro_edges + 2'd1;

  // Before reset an unknown access decides nothing; the counts start known.
  always @(negedge clk) begin
    macro_edges_seen <= macro_edges;
    if (open_at_edge === 1'b1)
      access_dropped: assert (macro_edges - macro_edges_seen == 2'd1);
    if (open_at_edge === 1'b0)
      gate_held_open: assert (macro_edges == macro_edges_seen);
  end

endmodule

// The channel store's and the pair buffer's macros: one port, enabled by ce. The wide channel
// store (DEMAP_CHAN_STORE_WIDE) has 256x64 macros in place of the 256x32 ones.
`ifdef DEMAP_CHAN_STORE_WIDE
bind demap_sram_256x64 demap_macro_gate_check u_clock_check (
  .clk        (clk),
  .access     (ce),
  .test_enable(test_enable),
  .macro_clk  (macro_clk)
);
`else
bind demap_sram_256x32 demap_macro_gate_check u_clock_check (
  .clk        (clk),
  .access     (ce),
  .test_enable(test_enable),
  .macro_clk  (macro_clk)
);
`endif

bind demap_sram_128x64 demap_macro_gate_check u_clock_check (
  .clk        (clk),
  .access     (ce),
  .test_enable(test_enable),
  .macro_clk  (macro_clk)
);

// Each bank's write port on the demapper clock and read port on the decoder clock.
bind demap_sram_64x64 demap_macro_gate_check u_write_clock_check (
  .clk        (wclk),
  .access     (wen),
  .test_enable(test_enable),
  .macro_clk  (macro_wclk)
);

bind demap_sram_64x64 demap_macro_gate_check u_read_clock_check (
  .clk        (rclk),
  .access     (ren),
  .test_enable(test_enable),
  .macro_clk  (macro_rclk)
);
