// Checker of every macro clock gate, for simulation: at each rising edge of its clock, the gated
// clock rises once if the port has an access (enable high) or scan shifts (test enable high), and
// not at all otherwise. Both halves are checked at the falling edge that follows, so that a gate
// that drops an access and a gate held open both fail the run. Synthesis reads no assertion, and
// the checker drives nothing.
module demap_macro_gate_check (
  input clk,
  input enable,
  input test_enable,
  input gclk
);

  logic       open_at_edge;
  logic [1:0] gated_edges = 2'd0;
  logic [1:0] gated_edges_seen = 2'd0;

  always @(posedge clk)
    open_at_edge <= enable | test_enable;

  always @(posedge gclk)
    gated_edges <= gated_edges + 2'd1;

  // Before reset an unknown enable decides nothing; the counts start known.
  always @(negedge clk) begin
    gated_edges_seen <= gated_edges;
    if (open_at_edge === 1'b1)
      access_dropped: assert (gated_edges - gated_edges_seen == 2'd1);
    if (open_at_edge === 1'b0)
      gate_held_open: assert (gated_edges == gated_edges_seen);
  end

endmodule

bind demap_macro_clock_gate demap_macro_gate_check u_check (
  .clk        (clk),
  .enable     (enable),
  .test_enable(test_enable),
  .gclk       (gclk)
);
