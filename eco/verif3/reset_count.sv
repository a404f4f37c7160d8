// Counter bank reset cycles

module dpp_bank_reset_count (
  input logic clk,
  input logic rst_n
);

  longint cycles = 0;

  // Count clock edges in reset
  always @(posedge clk)
    if (rst_n !== 1'b1)
      cycles++;

  // Report after the verdict, in lines that the bench runner skips
  final
    $display("- reset %m %0d", cycles);

endmodule

bind dpp_bank dpp_bank_reset_count u_reset_count (
  .clk  (clk),
  .rst_n(rst_n)
);
