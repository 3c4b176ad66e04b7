// Two-flop synchronizer of one bit with a synchronous clear.
module demap_sync (
  input  clk,
  input  clear,
  input  d,
  output q
);

  // Both flops take the complement on D, so their QN outputs carry the stage
  // values and the clear needs only one gate in front of each flop.
  wire first;
  wire second;
  wire first_d_n = clear | ~d;
  wire second_d_n = clear | ~first;

  DFFHQNx1_ASAP7_75t_R u_first (
    .CLK(clk),
    .D  (first_d_n),
    .QN (first)
  );

  DFFHQNx1_ASAP7_75t_R u_second (
    .CLK(clk),
    .D  (second_d_n),
    .QN (second)
  );

  assign q = second;

endmodule
