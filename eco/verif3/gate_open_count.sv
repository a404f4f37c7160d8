// Clock gate open cycles

module dpp_gate_open_count (
  input logic clk,
  input logic gated_clk
);

  longint cycles = 0;
  longint open = 0;

  // Count clock edges and the edges that pass the gate
  always @(posedge clk)
    cycles++;

  always @(posedge gated_clk)
    open++;

  // Report after the verdict, in lines that the bench runner skips
  final
    $display("- gate %m open %0d of %0d", open, cycles);

endmodule

bind dpp_clock_gate dpp_gate_open_count u_open_count (
  .clk      (clk),
  .gated_clk(gated_clk)
);
