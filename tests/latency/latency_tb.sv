`timescale 1ns/1ps

module latency_tb;

  demap_tb bench ();

  string log_name;
  int log_file;
  longint edges = 0;

  initial begin
    if (!$value$plusargs("latency_log=%s", log_name))
      log_name = "build/tb/latency/latency.log";
    log_file = $fopen(log_name, "w");
    if (log_file == 0)
      $fatal(1, "cannot write %s", log_name);
  end

  // The time of every rising edge, for the power window of the workload's data symbols.
  always @(posedge bench.demap_clk) begin
    edges++;
    $fdisplay(log_file, "edge %0d %0.3f", edges, $realtime);
  end

  // Both logs sample at the falling edge, so an entry belongs to the rising edge that follows.
  always @(negedge bench.demap_clk) begin
    if (bench.tone_valid === 1'b1 && bench.tone_ready === 1'b1)
      $fdisplay(log_file, "accept %0d %0d %0d %h", edges + 1, bench.tone_kind, bench.tone_last, bench.tone_data);
  end

  for (genvar k = 0; k < 8; k++) begin : g_bank
    always @(negedge bench.demap_clk) begin
      if (bench.dut.u_deint.g_bank[k].u_bank.wen === 1'b1)
        $fdisplay(log_file, "write %0d %0d %0d %h %h", edges + 1, k,
                  bench.dut.u_deint.g_bank[k].u_bank.waddr,
                  bench.dut.u_deint.g_bank[k].u_bank.wmask,
                  bench.dut.u_deint.g_bank[k].u_bank.wdata);
    end
  end

  final
    $fclose(log_file);

endmodule
